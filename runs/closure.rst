Closure of scan hold, clock-tree slew and congestion (run 15)
==============================================================

Run 15 is `make flow-routed-check` on the commit that adds this record, with
the flow at 8 threads in ``build/flow``. The development runs that led to it
ran the same flow in ``build/dev_a`` to ``build/dev_h``, from the run 14
database of ce26dcb onwards. No whole sign-off run was made on run 15: the
session ended first (see Not run).

Hold buffers on the scan path
-----------------------------

On run 14's final database, a script counted every input pin that a chain of hold
buffers drives, by the kind of pin, and compared the leaves of the clk tree
on each flop-to-flop scan link.

=========================  ==========  ==========
Hold buffers by kind       run 14      run 15
=========================  ==========  ==========
scan inputs (SI)           4,410       1,157
data inputs (D)            3,064       2,942
macro inputs               514         836
other inputs               558         679
=========================  ==========  ==========

On run 14, 9,200 scan links joined two flops on one leaf and none of them
needed a hold buffer; 3,241 of the 8,857 links between leaves did. The chains
were stitched by place after the first global placement, before the tree
existed, so the leaves cut across them. ``flow/scan_reorder.tcl`` now orders
each chain again inside the clock tree stage, before hold repair: each chain
keeps its flops, ports and lockup latch, synchronizer first stages keep their
places, and the flops between those points are taken nearest first, one leaf
after another. The flops on one leaf with their scan predecessor went from
9,407 to 16,946, and the chain description is traced from ``4_cts.odb``. The
macro inputs gained buffers because each macro clock now passes one more
repeater (below). Lowering the clock tree's hold margin from 10 to 5 ps cut
only 236 of the tree stage's 4,257 hold buffers (``build/dev_b``) and was not
kept.

Clock-tree slew
---------------

On run 14 eight inner tree pins read over 60 ps at TT, worst 83.9 ps at
``clkbuf_leaf_4_clk/A``. Their net, ``clknet_leaf_2_clk``, fed thirteen macro
clock feeds, each through a stub of up to 40 um to its first repeater. The
first repeater now stands at the tap's driver. That cleared the net. Three
pins of the register tree remain over the limit:

==========================  ==========  ==========
Worst inner pin at TT       run 14      run 15
==========================  ==========  ==========
pins over 60 ps             8           3
worst                       83.9 ps     62.4 ps (``clkbuf_4_9__f_clk/A``)
register and macro pins     42.9 ps     42.7 ps
==========================  ==========  ==========

Two fixes were tried on top and not kept. A buffer distance of 60 um in the
tree builder gave -32.7 ps of setup and 105 tracks of overflow
(``build/dev_e``). Swapping tree buffers whose loads read over 65 ps at SS for
BUFx24 in the ECO left one pin at 60.2 ps and took 3 ps of hold at FF
(``build/dev_h``). The miss stays listed as ``final_clock_slew``.

Congestion
----------

Every overflowing edge after global route was one track over, and on run 14
most lay over the macros, where M2 and M4 are blocked and M6 is the only
horizontal signal layer. The large macros' grids had M6 straps at the core's
5.4 um there. The attempts:

======================================  ===============  ==========
Change (on the scan reorder)            first pass       after repair
======================================  ===============  ==========
none (``build/dev_c``)                  97               93
layer adjustment 0.05 on M4 to M7       67               49
large-macro M6 straps at 10.8 um        32               22
large-macro M6 straps at 21.6 um        28               24
======================================  ===============  ==========

The 10.8 um pitch is kept. The 22 edges left are full M6 gcells over
``u_gc_data_4`` and pin-dense gcells east of the centre. Detailed routing
ends with no violation, and ``routed_overflow`` stays listed.

Run 15
------

======================================  ==============  ==============
Figure                                  run 14          run 15
======================================  ==============  ==============
setup at SS, func                       +8.2 ps         +25.6 ps
setup at SS, capture / mbist            +8.2 ps         +37.6 / +34.9 ps
setup at SS, shift                      +3,802 ps       +3,811.6 ps
hold at FF, every mode                  +10.2 ps        +8.95 ps (func, capture, mbist), +12.1 ps (shift)
router DRC after route, ECO, final      0               0
overflow after global route             43              22
hold buffers (all kinds)                8,546           5,614
cell area, final                        15,183 um2      14,906 um2
utilization, placed / final             68.0 / 70.1%    67.9 / 69.4%
SLVT share of final cells               11.9%           13.5%
scan chains                             16 x 1,167-8    16 x 1,167-8, one lockup latch
======================================  ==============  ==============

The hand-off views were built again from run 15 (``make handoff
handoff-sums``) and the committed LEF and Liberty files copied from them
(``make handoff-commit``).

Not run
-------

No whole sign-off run, with or without ``--record``, was made on run 15, and
no ``--release`` run. IR drop was not measured on run 15's grid. Of the own
checks of ``make signoff``, the clock-slew check (3 pins over, listed), BIST
through APB and the TAP (``make bist-gate``, pass) and the scan capture with
SDF (``make scan-capture-ss`` and ``scan-capture-ff``, pass, 3,669 of 18,676
flops changed by the capture) ran on run 15. The Liberty check, the reset X
check and the scan shift were not run by hand on it; CI runs the last two.
