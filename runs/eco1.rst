ECO 1: the core port fence on the release 1.0 layout (run 20)
=============================================================

ECO 1 adds PORT_FENCE and a fence in each core port (Kilikiti-PTW
specification, section Core port fence (release 1.1)) to the routed release
1.0 database, without a new synthesis and layout of the block. ``make eco1``
runs it as stages under ``build/eco1``, from the final database that the
release flow rebuilds (``build/flow/6_final.odb``, DEF fc663efa...):

=========================  ==========================================================  ========
Stage                      What it does                                                Wall (s)
=========================  ==========================================================  ========
``eco1-src``               copy of rtl/, tb/ and model/ with the patches of eco/,      2
                           cases regenerated
``1_synth``                the patched RTL with the release's synthesis script          15
``points.txt``             equivalence run, release netlist against patched netlist    10
``edits.txt``              fan-in cones of the changed points in the patched netlist   1
``5_1_grt``                cones and new flops copied in, joined, stitched; dead gates  3
                           removed; new cells placed with start cells locked;
                           incremental global route
``5_2_route``, ``5_3_fill``  detailed route, fill (the release's scripts)              14
``5_4_eco``                repair with every start cell locked and kept from resizing  18
``6_final``, timing        final database, DEF, netlist, SPEF; every mode at SS, FF    45
``scan_chains``, GDS,      chains traced from the ECO's database, GDS merge, LEF,      about
hand-off                   Liberty per corner, SPEF, SDC, netlist                      150
=========================  ==========================================================  ========

All at 8 threads. The same stages at 4 threads gave the same netlist and
SPEF files.

Changed points
--------------

The equivalence run pairs the registers of the two netlists by name, in one
sweep that lists every point that differs. The eight registers that only the
patched netlist has are first cut into free inputs (``eco/cut_new_registers.py``),
since a point that reads a register without a partner stays undecided. The
sweep ended with ``15 compare points seem to differ and 0 are not decided``:

- the outputs ``core0_req_ready`` to ``core3_req_ready`` (review row E1);
- the data inputs of ``g_port[0..3].u_port.in_valid``;
- ``u_apb_regs.apb_prdata[0..3]`` and ``u_apb_regs.apb_pslverr``;
- ``u_tap.dr_shift[28]`` and ``[29]``, the IDCODE's version bits.

No payload register of a core port is among them (review row E3). With the
eight new registers' own data inputs, 23 cones were copied: 162 cells, read
from 106 leaves (register outputs, and input ports behind their buffers).
The point reader was seen to fail on the release netlist against itself
(``the netlists are equivalent, so the ECO changes nothing``) and on a
report with two undecided points; the cut step fails with no new register,
and the cone step on a point that the patched netlist lacks.

Edits
-----

- 170 cells added by the edit stage: the 162 cone cells, named ``eco1_``
  and the patched netlist's name, and eight SDFH scan flops
  (``u_apb_regs.port_fence[3:0]``, ``u_apb_regs.cfg_port_fence[3:0]``).
- Each PORT_FENCE bit takes the clock leaf, scan enable and chain place of
  ``u_apb_regs.ptab_size`` of the same bit, and each copy those of the input
  valid register of the port it fences. Each new flop enters the chain just
  ahead of that neighbour, which has the same clock, so no lockup latch was
  added. The chains hold 1,167 to 1,171 flops (0.34%); chain 15, the only one
  with pclk flops, took the four PORT_FENCE bits.
- 63 start cells removed: gates and repair buffers of the release's cones of
  the changed points that no longer drove anything. They are the exceptions
  of ``[frozen]`` placement in ``signoff/ptw_eco1.toml``.
- Placement moved no start cell. 47 new cells were legalized up to 16.4 um
  from their start points, because the rows near the APB registers are full.
- The repair stage found no hold miss (+5.59 ps at the start) and padded
  seven narrow ends with 12 buffers. Setup read -42.41 ps at SS before it,
  on 14 ends, the worst ``u_apb_regs.cfg_ptab_base[19]``: the new cones load
  nets of the release, and that end's path was not read further. 24 buffers
  took setup to +23.16 ps. One ECO cell was resized; no start cell changed.
- 206 cells added in all, 63 removed, none resized or moved among the start
  cells; 608 nets routed again (sign-off's frozen check, run 20).

Timing before and after
-----------------------

The flow's final timing, extracted, worst slack in ps:

========  ======  =============  ========  =============  ========
Mode      Corner  Setup release  Setup ECO  Hold release  Hold ECO
========  ======  =============  ========  =============  ========
func      SS      +23.16         +23.15    +32.85         +32.85
func      FF      +191.85        +191.87   +12.27         +12.27
capture   SS      +23.16         +23.15    +32.85         +32.85
capture   FF      +191.85        +191.87   +12.27         +12.27
mbist     SS      +23.16         +23.15    +32.85         +32.85
mbist     FF      +191.85        +191.87   +12.27         +12.27
shift     SS      +3,804.61      +3,804.66 +32.85         +32.85
shift     FF      +3,896.86      +3,896.89 +7.22          +12.27
========  ======  =============  ========  =============  ========

Shift hold at FF rose because the release's nearest shift path ended at a
chain place that a new flop now feeds. Router violations 0, overflow 0 and
no unrouted net after the ECO (``make eco1-routed-check``).

Timing views
------------

``scripts/compare_views.py`` read the core-port arcs of ``handoff/`` and
``handoff/eco1`` (least and greatest table entry of each port group, ps):

==============================  ======  ==================  ==================
Arc                             Corner  Release 1.0         ECO 1
==============================  ======  ==================  ==================
core inputs, hold (340 pins)    SS      74.63 to 282.41     74.66 to 282.49
core inputs, hold               FF      65.82 to 169.76     65.85 to 169.76
core inputs, setup              SS      -185.24 to 158.67   -185.31 to 160.31
``rsp_ready``, hold             FF      89.55 to 146.67     89.73 to 147.79
``req_ready``, clock to output  SS      426.39 to 858.81    442.02 to 867.96
``req_ready``, clock to output  FF      252.02 to 452.71    250.85 to 473.80
``rsp_valid``, clock to output  FF      239.64 to 417.07    239.86 to 417.25
==============================  ======  ==================  ==================

The core inputs' hold moved by at most 0.08 ps: the payload registers and
their hold buffers are those of the release. ``req_ready`` is slower by up
to 21 ps at FF's greatest entry, since it now passes the fence gate.

What was not done or not seen to fail
-------------------------------------

- The checks in the edit and repair scripts that stop on a moved start cell
  were never seen to fail; sign-off's frozen check covers the same ground.
- The repair stage buffers paths of the release that the ECO's loads slowed,
  so 24 new buffers sit on start nets, as the ``[frozen]`` table allows.
