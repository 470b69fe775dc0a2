Power grid
==========

The first power run on the routed layout (the run record Own sign-off checks, section Power and IR drop) read 18.91% of static drop on VDD and 12.31% on VSS at 144.47 mW, against the specification's 2.4%. The grid in ``flow/pdn.tcl`` was rebuilt, and the design went from synthesis to the final layout with ``make flow-final FLOW_DIR=build/flow NUM_CORES=4`` in the worktree of branch power-grid, on the files of commit f378426 (the grid) over 4a78e26. The final stage wrote ``build/flow/6_final.def`` at 05:11 UTC on 2026-12-24. Both workloads then ran through ``signoff run signoff/ptw.toml --only power,ir -j 3`` on that layout, with the feed points of commit 96e84be.

Cause
-----

The old grid and the map of ``ir/VDD.voltage.csv`` from the first run were read in 25 um tiles. Four things added up.

- M8 and M9 held one 2 um strap of each net every 50 um, so each net covered 4% of each layer. Sign-off reads M7 to M9 at 0.401 ohm a square, so the mesh was a sheet of about 10 ohm a square. Each VDD bump delivers about 14 mA, and most of the 12 to 31 mV over the core was spent spreading it along those straps.
- The mesh started with VSS at 12.5 um from the core origin, so the first VDD M8 strap lay at y = 39.66 um. The south band, whose macros draw over half of the current, lay 14 to 37 um from the nearest VDD M8 strap. The M8 straps also ended 4.6 um inside the west edge and 9.6 um inside the east edge.
- Only the core's M5 straps (0.12 um, 5.4 um a net) reached the macros' M4 bars. A 6.08 um walk-cache macro got one VDD strap: ``u_wc_data_0.u_macro`` had one at x = 218.652, and the next, at 224.052, lay outside it. On two group-data macros one M5 strap overlapped the bar ends by 0.04 um, and 219 vias were left out (PDN-0110).
- Each walk-cache macro draws 3.9 mW in 68 um2, since sign-off charges the Liberty's 3.3 mW and 0.6 mW of ``power.macro_mw``. The eight of them sit in 52 x 22 um at the south-east corner, 32 um from the nearest VDD bump row and east of the last VSS bump column. That corner read 58 to 132 mV.

Fix
---

The grid now follows the table in the specification, section Power grid:

- M8 and M9 are filled with 2 um straps, the layers' maximum width, 1.571 um apart. An odd count of pairs a bump pitch keeps a strap of each net under each of its bumps, and seven pairs (7.143 um a net) is the densest that keeps the 1 um wide-metal spacing. The mesh starts with VDD and reaches the die edges.
- M7 straps of 0.544 um are at 5.4 um in place of 10.8 um, and reach the die edges.
- Each macro size gets grids of its own, with M5 straps over every M4 bar, M6 straps and 1.0 um M7 straps, offset to stay inside the outline. The walk-cache macros get M5 and M6 at 1.08 um and M7 at 2.7 um. The large macros keep M6 at 5.4 um, because signals cross them on M6.
- The 2 um grid halo stays on the pin edge only. In the first trial it was on every edge, and the halos of the abutting walk-cache macros trimmed each other's grids: ``u_wc_data_1.u_macro`` kept three of its five VDD M5 straps, starting 2.7 um inside its outline.
- Each bump feeds every M9 strap of its net whose centre line passes under its 16 um pad, which at this pitch is the centre strap and one 7.143 um to either side (``scripts/bump_sources.py``). The pad is metal over all three, so it is taken as joined to them. This raises the points from 255 to 765 on VDD and from 340 to 1,020 on VSS. The generator now also fails when no strap of the net runs through a bump's centre.

Trials
------

Each step was tried with the router's own static analysis (``analyze_power_grid`` with a ``-vsrc`` file of the feed points) on the routed database of ``build/flow_route``, its grid removed and rebuilt from the trial ``flow/pdn.tcl``. The layer and via resistances were set to those that sign-off uses, activity to the default 0.1 and the cells to their typical Liberty. The script lived in ``build/ir`` and is not part of the project. On the old grid it read 17.96% and 11.61% at 136 mW, with the worst point at ``u_wc_data_0.u_macro`` (220.928, 7.584), as sign-off's was. On the final grid it read 14.1 mV at the corner where sign-off read 16.4, so it reads 5 to 15% low, because it gives the macros only their Liberty power.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD (%)
     - VSS (%)
   * - Old grid
     - one strap
     - 17.96
     - 11.61
   * - Seven-pair mesh, dense macro grids with a 2 um halo all round
     - one strap
     - 4.29
     - 4.30
   * - No halo between abutting macros
     - one strap
     - 3.30
     - 2.97
   * - Mesh starting with VDD, 1.0 um M7 over macros
     - one strap
     - 2.60
     - 2.81
   * - Same, core M7 at 2.7 um
     - one strap
     - 2.18
     - 2.66
   * - Same as row 4
     - three straps
     - 2.13
     - 1.98
   * - Core M7 at 5.4 um
     - three straps
     - 2.00
     - 2.02
   * - Final: M5 at 2.16 and M6 at 5.4 um over the large macros
     - three straps
     - 2.02
     - 2.02
   * - Final, on ``build/flow/6_final.odb``
     - one strap
     - 2.46
     - 2.80

The first flow run had M5 and M6 at 1.08 um over every macro. Global routing stopped with GRT-0116 at 41,499 tracks of overflow, 12,801 of them on M6, because the M6 resource fell from 932,188 to 698,457. The final grid gives the large macros the sparse M5 and M6 and leaves the drop where it was. M7 at 2.7 um in the core was not taken, because it would cost half of the M7 tracks for 0.1 to 0.2 points.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Workload
     - power_mw
     - ir_drop_pct VDD
     - ir_drop_pct VSS
   * - ``build/own-checks/signoff_ir_storm``, old grid
     - walk storm
     - 144.47
     - 18.91 (132 mV at ``u_wc_data_0.u_macro``)
     - 12.31 (86.2 mV at ``u_wc_data_2.u_macro``)
   * - ``build/own-checks/signoff_ir_bist``, old grid
     - BIST
     - 138.64
     - 18.79
     - 12.24
   * - ``build/signoff_ir_storm``, new grid
     - walk storm
     - 144.75
     - 2.344 (16.4 mV at ``u_wc_data_2.u_macro``, 247.088, 7.584)
     - 2.336 (16.3 mV at ``u_wc_data_2.u_macro``, 247.088, 7.584)
   * - ``build/signoff_ir_bist``, new grid
     - BIST
     - 138.81
     - 2.341 (16.4 mV at ``u_wc_data_2.u_macro``)
     - 2.330 (16.3 mV at ``u_wc_data_2.u_macro``)

   * - ``build/signoff_ir_storm_one``, new grid, one strap a bump
     - walk storm
     - 144.75
     - 2.834 (19.8 mV at ``u_wc_data_2.u_macro``)
     - 3.237 (22.7 mV at ``u_wc_data_2.u_macro``)

The last run used a configuration copy, ``build/cfg_one/ptw.toml``, whose sources were written by the generator of 4a78e26 on the final DEF: 255 and 340 points on the centre strap of each bump. It failed:

::

    FAIL  ir           0 of 2 items passed, 1000 s
            fail drop/VDD: 2.8337 % (at most 2.4), 19.8 mV at u_wc_data_2.u_macro (247.088, 7.584)
            fail drop/VSS: 3.2371 % (at most 2.4), 22.7 mV at u_wc_data_2.u_macro (247.088, 7.584)

The runs with the committed feed passed:

::

    PASS  ir           2 of 2 items passed, 944 s
            note: static, with ideal supplies: VDD at the 765 points of power.sources; VSS at the 1020 points of power.sources
    figures: power_mw=144.75

The hot spot is still the walk-cache corner, at 16.3 to 16.4 mV on both rails. Over the rest of the core the storm map reads at most 10 mV in the rest of the south band and at most 8 mV elsewhere (25 um tiles). The walk storm is the heavier workload by 4%, but the drop differs by less than 0.01 points, because the macros draw 122.6 mW of the storm's 144.75 mW and 122.7 mW of BIST's 138.81 mW.

Each macro gets the Liberty's 3.3 mW, whatever its size, and then ``power.macro_mw`` on top. The specification's table gives 0.6 to 2.5 mW as each macro's whole active power, so the macros look counted twice. The design follows the command's figure.

Routed layout
-------------

The routed figures come from ``build/flow/reports`` and ``scripts/routed_check.py``. The baseline is run 8, from the run record First routed layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8, old grid
     - New grid
   * - Overflow after global route
     - 45 tracks
     - 53 tracks (0 after the ECO)
   * - Router violations, route, ECO, fill
     - 17, 17, 23
     - 17, 17, 23
   * - Setup, func at SS
     - +7.77 ps
     - +4.72 ps (capture +8.03)
   * - Hold, func at FF
     - +11.29 ps
     - +10.49 ps
   * - Hold, shift at FF
     - +10.34 ps
     - +6.25 ps
   * - Unrouted nets, wiring faults
     - 0, 0
     - 0, 0

The 23 violations are the same markers at the same places as in the routed layout of ``build/flow_route`` read at 05:16 UTC, all on M4 at macro edges (stacked macros and pins next to the macro outline), so the grid added none. The grid costs 5.7% of the M5 resource and 19% of the M7 resource in global routing, and left M6 as it was. The overflow rose by 8 tracks. Setup and hold moved by a few ps either way, and all stay positive. Run 8 was made on 42edf6f, so part of the difference is the later commits.

From the floorplan to the last report the flow took 9 min 8 s on 4 threads, synthesis being reused: tree 151 s, global route 102 s, detailed route 76 s, ECO 55 s.

Seen to fail
------------

``scripts/bump_sources.py`` with a copy of ``flow/config.mk`` whose ``BUMP_STRAP_OFFSET`` is 16.071 (the bumps moved by half a mesh pitch onto the other net's straps), on ``build/flow/6_final.def``, exited 1:

::

    SOURCES FAIL 20 VSS bumps have no M9 strap of the net at their centre, such as (18.231, 18.231)
    SOURCES FAIL 20 VSS bumps have no M8 strap of the net, such as (18.231, 18.231)

The same command on the committed configuration passed (``SOURCES PASS signoff/ptw.sources.toml``), and ``make sources-check`` passed on the final DEF.

Open
----

- The margin is 0.06 points on both workloads, and it rests on the feed under the whole pad. Fed on the centre strap alone, the same layout fails at 2.83% and 3.24%. If the pad's joint to the straps beside its centre is not accepted, the grid does not meet the specification.
- The walk-cache corner draws 27 W/mm2 under the command's macro power. Its VDD comes 32 um south over M9 from the bump row at y = 39.66 um, and the VSS of ``u_wc_data_2.u_macro`` comes 33 um east over M8 from the last bump column at x = 214.66 um (``u_wc_data_0.u_macro``, nearer that column, reads 2.6 mV on VSS). Both layers are at their maximum width and densest pitch, so more margin must come from M6 or M7 over the corner, which signals use, from walk-cache macros placed nearer a bump, or from the macro power figure.
- No check was run on the grid's own spacing beyond the router's checker, and no whole sign-off run (drc, lvs) was made on this layout.
