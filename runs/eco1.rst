ECO 1: the core port fence on the release 1.0 layout (runs 20 and 21)
=====================================================================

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
``5_4_eco``                repair with every start cell and start net kept as it is    20
``6_final``, timing        final database, DEF, netlist, SPEF; every mode at SS, FF    45
``scan_chains``, GDS,      chains traced from the ECO's database, GDS merge, LEF,      about
hand-off                   Liberty per corner, SPEF, SDC, netlist                      150
=========================  ==========================================================  ========

All at 8 threads. The same stages at 4 threads gave the same netlist and
SPEF files.

Two earlier builds of the ECO were judged and dropped before run 20. In the
first, the new flops had unescaped names (``u_apb_regs.port_fence[0]$...``)
where the release's netlist escapes its brackets. The first whole run failed
parasitics on the 29 nets of those flops (``29 of 104664 loaded nets have no
or partial parasitics``) and stopped power and ir (``instance
u_apb_regs.port_fence\[0\]$_SDFFE_PP0P_:SI not found``). In the second, the
repair stage had padded a narrow hold end of the release, the payload
register ``g_port[3].u_port.in_key[51]``, which moved the setup of
``core3_req_va[61]`` in the timing views by 28 ps. The repair now also keeps
every net that reaches no ECO cell as it is.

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
  added. The chains hold 1,167 to 1,171 flops (0.34%): chain 15, the only one
  with pclk flops, took the four PORT_FENCE bits, and chains 6 and 7 two
  copies each, so every chain keeps its polarity.
- 63 start cells removed: gates and repair buffers of the release's cones of
  the changed points that no longer drove anything. They are the exceptions
  of ``[frozen]`` placement in ``signoff/ptw_eco1.toml``.
- Placement moved no start cell. 47 new cells were legalized up to 16.4 um
  from their start points, because the rows near the APB registers are full.
- The repair stage found no hold miss (+5.59 ps at the start) and padded
  narrow ends of the ECO's nets with 11 buffers. Setup read -42.41 ps at SS
  before it, on 14 ends, the worst ``u_apb_regs.cfg_ptab_base[19]``: the new
  cones load nets of the release, and that end's path was not read further.
  20 buffers on the nets that the ECO joined took setup to +23.16 ps. One
  ECO cell was resized; no start cell or start net changed.
- 201 cells added in all (170 by the edit, 31 by the repair), 63 removed.

Timing before and after
-----------------------

The flow's final timing, extracted, worst slack in ps:

========  ======  =============  ========  =============  ========
Mode      Corner  Setup release  Setup ECO  Hold release  Hold ECO
========  ======  =============  ========  =============  ========
func      SS      +23.16         +23.16    +32.85         +32.85
func      FF      +191.85        +191.81   +12.27         +12.27
capture   SS      +23.16         +23.16    +32.85         +32.85
capture   FF      +191.85        +191.81   +12.27         +12.27
mbist     SS      +23.16         +23.16    +32.85         +32.85
mbist     FF      +191.85        +191.81   +12.27         +12.27
shift     SS      +3,804.61      +3,804.66 +32.85         +32.85
shift     FF      +3,896.86      +3,896.89 +7.22          +12.27
========  ======  =============  ========  =============  ========

Shift hold at FF rose because the release's nearest shift path ended at a
chain place that a new flop now feeds. Router violations 0, overflow 0 and
no unrouted net after the ECO (``make eco1-routed-check``).

Timing views
------------

``scripts/compare_views.py`` read the core-port arcs of ``handoff/`` and
``handoff/eco1``: the least and greatest table entry of each port group, and
the change of each entry against the same entry of the release (where a
pin's two views have different arcs, its least and greatest entries):

==============================  ======  ==================  ==================  ===============
Arc                             Corner  Release 1.0 (ps)    ECO 1 (ps)          Change (ps)
==============================  ======  ==================  ==================  ===============
payload inputs, hold            SS      74.63 to 282.41     74.66 to 282.55     -2.31 to +2.70
payload inputs, hold            FF      65.82 to 169.76     65.85 to 169.82     -0.96 to +1.31
payload inputs, setup           SS      -185.24 to 37.44    -185.38 to 37.42    -2.77 to +2.52
``req_valid``, hold             SS      91.52 to 213.45     91.02 to 242.17     -0.50 to +52.29
``req_valid``, hold             FF      69.06 to 134.64     73.57 to 148.62     +3.65 to +31.00
``req_valid``, setup            SS      36.24 to 158.67     41.28 to 172.52     +1.07 to +27.94
``rsp_ready``, hold             FF      89.55 to 146.67     89.68 to 147.78     0.00 to +1.11
``req_ready``, clock to output  SS      426.39 to 858.81    441.84 to 869.30    -7.67 to +47.33
``req_ready``, clock to output  FF      252.02 to 452.71    250.77 to 473.82    -3.21 to +29.33
``rsp_valid``, clock to output  FF      239.64 to 417.07    239.85 to 417.24    +0.11 to +1.24
==============================  ======  ==================  ==================  ===============

The 336 payload pins moved by at most 2.8 ps, from the coupling of the new
wires beside theirs: their registers, load enables and hold buffers are the
release's (review row E3). ``req_valid`` and ``req_ready`` pass the new fence
logic, so their arcs moved by up to 52 ps and 47 ps at SS. The script was
seen to fail on a view cut off after 3 MB (``the two views have different
pins``).

Sign-off (run 20)
-----------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` on commit e1d60af in
the project's checkout, where the release flow's database was already built:
layout ready 06:59:36, whole run to 08:00:54 (61 min 18 s), own checks to
08:09:24. The run's lines, notes left out::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  design       14 of 14 items passed, 158 s
    PASS  bench        17 of 17 items passed, 184 s
    PASS  frozen       6 of 6 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 476 s
    PASS  macros       15 of 15 items passed, 555 s
    PASS  rtl          6 of 6 items passed, 556 s
    PASS  crossings    15 of 15 items passed, 585 s
    PASS  gatesim      24 of 24 items passed, 810 s
    PASS  power        5 of 5 items passed, 1005 s
    PASS  electrical   25 of 25 items passed, 1023 s
    PASS  parasitics   3 of 3 items passed, 1028 s
    PASS  slack        84 of 84 items passed, 1036 s
    PASS  corners      17 of 17 items passed, 1037 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  routing      6 of 6 items passed, 1246 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  clocks       44 of 44 items passed, 3664 s
    PASS  constrained  33 of 33 items passed, 3664 s
    PASS  exceptions   3 of 3 items passed, 3664 s
    PASS  sdc          40 of 40 items passed, 3665 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ptw_eco1: 30 passed; not applicable: antenna, levels, faults, record
    WHOLE RUN PASS
    OWN CHECKS PASS

The frozen check kept pins, pin order, outline, placement (but the 63
removed gates) and the clock tree (but the eight new flops), with the
figures cells_added 201, cells_removed 63, cells_resized 0, cells_moved 0
and nets_rerouted 621. The rtl check compared the final netlist with the
patched RTL and equiv with the patched synthesized netlist (84,239 cells).

========================================  ===================  ===================
Figure                                    Release 1.0, run 18  ECO 1, run 20
========================================  ===================  ===================
Setup, func, capture, mbist, SS           +26.3 ps             +26.7 ps
Setup, same modes, TT and FF              +136.2, +191.4 ps    +136.2, +191.5 ps
Setup, shift, SS (``tdo`` output)         +3,815.6 ps          +3,815.6 ps
Hold, every mode, SS, TT and FF           +31.9, +20.6, +11.6  +31.9, +20.6, +11.6
Power on the walk storm                   145.37 mW            145.38 mW
Static IR drop, worst rail                2.19%                2.19%
Cell area                                 14,938.5 um2         14,953.7 um2
Mutants, all and control                  30 of 30, 19 of 20   30 of 30, 19 of 20
Lines and branches covered                99.87%, 99.73%       99.87%, 99.74%
hit_interval, hit_latency                 2.00, 9              2.00, 9
========================================  ===================  ===================

Every own check of the release ran on the ECO's netlist and layout in the
same target, each passing: routed checks, equivalence with the patched RTL,
scan shift through 16 chains of 1,167 to 1,171 flops, BIST through APB and
the TAP, four-state reset from X, zeros and ones, the fence X check on all
four ports (``make fence-xcheck``), SLVT 12.4%, utilization 69.5% final,
clock-pin slew 55.1 ps at SS, 45.1 at TT and 41.6 at FF, the floorplan rules
(45 of 45, on the ECO's placed DEF and chains), feed points, SDF scan capture
at SS and FF with 1,171 load cycles, and the Liberty models against flat
timing (4,484 arcs at SS, FF and TT). The ECO's LEF is byte for byte the
release's.

After run 20, ``eco/tb_mutants.patch`` (sharper checks in the bench, a
separate record in runs/mutants_seed2.rst) was added. It changes only the
``fence_registers`` case, prints the same figures, and left the ECO's layout
as it was; run 20's bench did not have it.

What was not done or not seen to fail
-------------------------------------

- The checks in the edit and repair scripts that stop on a moved start cell
  were never seen to fail; sign-off's frozen check covers the same ground.
- The repair stage buffers paths of the release that the ECO's loads slowed,
  so 24 new buffers sit on start nets, as the ``[frozen]`` table allows.

Release run (run 21)
--------------------

Release 1.1 is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` on a
clean clone of commit 1194239 with an empty build folder and an empty HOME
(runs/release.rst, section Release 1.1). It ended ``SIGNOFF PASS ptw_eco1:
31 passed; not applicable: antenna, levels, faults``, ``WHOLE RUN PASS`` and
``OWN CHECKS PASS`` in 86 min 54 s. Record found all 22 figures equal to
run 20's, the final DEF is again 719ed634..., and 15 of the 16 hand-off
files equal run 20's byte for byte; the GDS differs only in its dated
headers. Their sums are in ``runs/release_1.1_sha256.txt``.
