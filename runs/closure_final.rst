Closure of clock-tree slew, Liberty models, IR drop and congestion (runs 16 and 17)
====================================================================================

Run 17 is the final layout: `make flow-routed-check` at 8 threads in
``build/flow`` on commit 8bb2982 (RTL a0f04f6, NUM_CONTEXTS = 13). Run 16 is
the same flow on commit 1e2b15e, whose layout scripts are those of 50c3b8a;
run 17 differs from it only in the global router's M6 adjustment, so both
share the clock tree stage and every stage before it. Development runs of
the same flow led to them: ``build/dev_a`` with the clock-tree sizing alone
(the layout of 305b22e), ``build/dev_b`` with the walk-cache bridges as well,
which equals run 16, and ``build/dev_c`` with the M6 adjustment as well,
which equals run 17. Every figure below names the run that made it.

Clock-tree slew
---------------

The tree builder aims its slew at the register pins. Inside the tree, the
drivers were left too small for their loads: on run 15 every macro clock
buffer (BUFx4 into a 25 fF macro clock pin) read 85 ps at SS, a clock gate
that drove eleven leaf buffers 76 ps, and the tck port, whose first net ran
57 um to the root buffer, 76 ps. The clock-slew check judged TT alone, while
the specification has the tree built to meet 60 ps at the slow corner.

``flow/clock_sizing.tcl`` now runs in the clock tree stage, after the macros
hang on the tree and before timing repair. Every driver in the clk, pclk and
tck trees whose pins read over 45 ps at SS from placement parasitics steps up
one size in its family; a clock gate at its largest size gets a BUFx24 at its
output; a BUFx24 still over has its loads cut in two along the wider spread,
each half with a buffer at its centre; a clock port whose first net is over
gets a BUFx12f at its pin. The 45 ps leave room for what routing added to the
placement estimate on run 15 (up to 16 ps). The check (``make clock-slew``)
now judges SS, TT and FF against 60 ps; it fails run 15 with 101 pins over at
SS.

==============================  ===================  ==================  ==================  ==================
Worst tree pin, every mode      run 15               dev_a (sizing)      run 16              run 17
==============================  ===================  ==================  ==================  ==================
SS, any tree pin                85.4 ps (101 over)   54.3 ps             57.8 ps             55.1 ps
SS, register and macro pins     64.2 ps              47.0 ps             48.5 ps             48.7 ps
TT, any tree pin                62.4 ps (3 over)     47.0 ps             47.1 ps             45.0 ps
TT, register and macro pins     42.7 ps              34.6 ps             38.9 ps             38.1 ps
FF, any tree pin                57.2 ps              45.2 ps             42.8 ps             41.5 ps
==============================  ===================  ==================  ==================  ==================

On dev_a the sizing grew 143 drivers, buffered four gate outputs and split
seven nets. On runs 16 and 17, which share their tree, it grew 115 buffers
and one clock gate by a size, buffered two gate outputs, split eight nets and
put a buffer at the tck pin. The worst SS pin of run 16 was
``clkbuf_leaf_0_tck/A`` and that of run 17 ``clkbuf_2_3__f__020776_/A``.

On runs 16 and 17 ``final_clock_slew`` passes in all four modes at all
three corners.

Liberty models
--------------

On run 14 the Liberty check failed 66 arcs a corner, all on the ports that
the functional mode bounds with ``set_max_delay -ignore_clock_latency``
(``rst_n``, ``presetn``, ``trst_n``, ``scan_in``, ``scan_out``): no Liberty
arc can carry such a bound, and the models were up to 296 ps apart from flat
timing there. The models are now written under model constraints
(``constraints/ptw_model_ports.sdc``, read after the functional mode's
files, which lose those bounds and scan_out's hold exception): each such port
has its budget as a delay relative to its clock at the registers' mean
arrival, scan_out keeps its minimum paths, and each scan_out is timed against
the clock of the register that ends its chain (pclk for chain 15). The check
is unchanged.

======  ======  ====================  ====================  ==========
Corner  Arcs    run 16: worst, limit  run 17: worst, limit  result
======  ======  ====================  ====================  ==========
SS      4,484   -16.19 ps, 23.29 ps   -16.03 ps, 23.76 ps   pass
TT      4,484   -10.94 ps, 17.27 ps   -12.00 ps, 17.54 ps   pass
FF      4,484   -9.12 ps, 13.84 ps    -9.05 ps, 14.00 ps    pass
======  ======  ====================  ====================  ==========

The worst difference is the minimum clock-to-output of ``inv_ack_valid`` at
each corner (``make liberty-check``).

IR drop
-------

The walk-cache macros stand in columns of two, 0.224 um apart, and each macro
grid ended its M7 straps 0.8 um inside its outline, so the lower macro of a
column reached only the M8 straps that cross it; ``u_wc_data_2.u_macro`` had
a single VSS strap. ``flow/pdn.tcl`` now joins each M7 strap of a lower macro
to the strap of the same net and position above (22 joints on runs 16 and 17). M8 and
M9 were already at their 2 um maximum width with seven pairs a bump pitch,
and their 1.57 um gaps leave no room for a further strap under the wide-metal
spacing, so the grid was strengthened on M7.

All rows: ``signoff run --only power,ir``, walk storm workload, but the
last: BIST on all macros (``-D workload=test=bist_apb -D
window_start=bist_start_ns -D window_end=bist_end_ns``), or the whole
sign-off runs on runs 16 and 17, whose storm figures are the rows of those
runs. Run 17 shares its placement with run 16 and reads the same drop.

================  ==========  ===================================  ===================================
Layout            power_mw    VDD                                  VSS
================  ==========  ===================================  ===================================
run 14            144.89      2.308% (16.2 mV)                     2.370% (16.6 mV), ``u_wc_data_2``
dev_a (sizing)    145.17      2.31% (16.2 mV)                      2.37% (16.6 mV)
run 16            145.36      2.19% (15.3 mV), ``u_wc_data_0``     2.02% (14.2 mV), ``u_wc_data_2``
run 16, BIST      139.52      2.18% (15.3 mV), ``u_wc_data_0``     2.01% (14.1 mV), ``u_wc_data_2``
run 17            145.36      2.19% (15.3 mV), ``u_wc_data_0``     2.02% (14.2 mV), ``u_wc_data_2``
run 17, BIST      139.52      2.18% (15.3 mV), ``u_wc_data_0``     2.01% (14.1 mV), ``u_wc_data_2``
================  ==========  ===================================  ===================================

Against the specification's 2.4% the margin went from 0.09 to 0.21 points on
VDD and from 0.03 to 0.38 points on VSS. On run 16 the next points are
``u_wc_data_3.u_macro`` (12.89 mV) on VSS and ``u_wc_tag_2.u_macro``
(15.25 mV) and ``u_wc_data_2.u_macro`` (15.07 mV) on VDD
(``scripts/ir_map.py``).

Congestion
----------

The overflow after global route moves with each change of placement: 22
tracks on run 15, 24 on dev_a and 34 on run 16, every edge one track over.
On run 16 the edges lie in the gcells at the macros' pin edges
(``u_gc_data_3`` and ``u_gc_data_4`` east, the host-cache macros east, and
``u_gc_data_3`` west), over ``u_gc_data_4``, and over ``u_wc_data_1``, whose
own M6 grid at 1.08 um leaves one track a gcell. On dev_a the nets on such
edges joined logic west of a macro with logic in the channel east of it,
such as the broadcasts along the foot of the north band.

The large-macro grids without M6 straps cannot be built: M5 and M7 both run
upright, so they meet only through the macros' M4 supply bars, which lie
0.384 um apart, and every M4-to-M7 joint would put an M6 pad on each bar.
The north channels held 30% to 47% cells on dev_a, so they are not
overfilled. A fourth attempt, in one global-route session on run 15's tree
database, set the M6 adjustment to 0 over each macro by region: it gave
3,795 tracks; the cause was not found and the change was not kept.

Every overflowing edge was horizontal, and M6 is the only horizontal signal
layer over the macros, where the edges lay. The router's 10% adjustment on
M6 reserves tracks for pin access and vias from below; no pin lies on M6,
the vias of the straps through it are blockages in its capacity already,
and the detailed router had found room on every such edge with no violation.
In one global-route session on run 16's tree database, M6 at 0 with the
other layers unchanged gave 1 track, against 27 at 0.10. The flow takes it
(commit 8bb2982): dev_c and run 17 route with 0 tracks of overflow after
global route and after the ECO, and 0 router violations. The placement does
not read the adjustments, so runs 16 and 17 share their placement and tree.

Runs 16 and 17
--------------

Flow figures (``make flow-routed-check``); the sign-off figures are in
runs/signoff_closure.rst. The macro clock lead is the register mean's arrival
less the macro's, so a positive lead is early.

======================================  ===================  ==================  ==================
Figure                                  run 15               run 16              run 17
======================================  ===================  ==================  ==================
setup at SS, func, capture, mbist       +25.6 ps             +29.16 ps           +23.16 ps
setup at SS, shift                      +3,811.6 ps          +3,806.4 ps         +3,804.6 ps
hold at FF, func, capture, mbist        +8.95 ps             +12.62 ps           +12.27 ps
hold at FF, shift                       +12.1 ps             +12.62 ps           +7.22 ps
hold at SS, every mode                  n/a                  +32.80 ps           +32.85 ps
router DRC after route, ECO, final      0                    0                   0
overflow after global route             22                   34                  0
cell area, final                        14,906 um2           14,977 um2          14,938 um2
utilization, placed / final             67.9 / 69.4%         67.9 / 69.6%        67.9 / 69.5%
SLVT share of final cells               13.5%                12.4%               12.4% (12,575 of 101,720)
scan chains                             16 x 1,167-8         16 x 1,167-8        16 x 1,167-8 (4 of 1,168), one lockup latch
macro clock lead at FF                  n/a                  -30.2 to +42.5 ps   -29.6 to +42.8 ps
macro input hold at FF                  n/a                  +21.0 ps            +23.7 ps, 0 failing of 2,258
======================================  ===================  ==================  ==================

Hold buffers by kind, counted on the final database (the analysis script of
runs/closure.rst):

=========================  ==========  ==========  ==========
Hold buffers by kind       run 15      run 16      run 17
=========================  ==========  ==========  ==========
scan inputs (SI)           1,157       1,074       1,057
data inputs (D)            2,942       3,099       2,928
macro inputs               836         76          79
other inputs               679         266         231
all                        5,614       4,515       4,295
=========================  ==========  ==========  ==========

The macro inputs lost most of theirs because the sized macro clock buffers
bring the macro clocks earlier.

Own checks on runs 16 and 17, each run by hand with its ``make signoff``
command: scan shift through all 16 chains, BIST through APB and the TAP, the
reset X check from X, zeros and ones, SLVT share, utilization, the floorplan
rules, the feed points, the scan capture with SDF at SS and FF (3,590 of
18,676 flops change in the capture on both, no timing-check violation), the
clock slew and the Liberty check: all pass.
