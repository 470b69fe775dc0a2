IR drop
=======

The static drop of the walk storm on run 14 (layout of ce26dcb) left 0.09 points of margin on VDD and 0.03 on VSS against the specification's 2.4%. Both workloads were measured on that layout and the hot spot traced; commit 1015d5f then halved the core M7 strap pitch in ``flow/pdn.tcl``, and a full flow run checked the change.

Runs
----

- Run 14 (layout of ce26dcb): ``signoff run --only power,ir -j 1`` with a configuration copy pointed at the snapshot, once with the storm workload (``analysis_build/signoff_ir_storm14``) and once with ``-D workload=test=bist_apb -D window_start=bist_start_ns -D window_end=bist_end_ns`` (``analysis_build/signoff_ir_bist14``).
- New grid: ``make flow-routed-check FLOW_DIR=analysis_build/flow NUM_CORES=3`` on 1015d5f's ``flow/pdn.tcl`` over f3d10e2, ``make handoff-gds`` for the GDS, and then ``signoff run --only power,ir,drc,grid -j 2`` on it (``analysis_build/signoff_grid1``), storm workload only.
- Drop maps come from ``scripts/ir_map.py`` on each run's ``ir/NET.voltage.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Workload
     - power_mw
     - VDD
     - VSS
   * - Run 14
     - walk storm
     - 144.89
     - 2.308% (16.2 mV)
     - 2.370% (16.6 mV)
   * - Run 14
     - BIST through APB
     - 139.06
     - 2.301% (16.1 mV)
     - 2.359% (16.5 mV)
   * - M7 at 2.7 um
     - walk storm
     - 145.23
     - 2.140% (15.0 mV)
     - 2.320% (16.2 mV)

The walk storm is the heavier workload by 4%. The drop differs by less than 0.01 points, because the macros draw 122.6 mW of it. In every run the worst point of both rails is ``u_wc_data_2.u_macro`` at (247.088, 7.584). On run 14 the next on VDD are ``u_wc_data_0.u_macro`` (16.06 mV) and ``u_wc_tag_2.u_macro`` (15.96 mV), and on VSS ``u_wc_data_3.u_macro`` (12.19 mV). The BIST run was not repeated on the new grid.

Cause
-----

The walk-cache macros draw about 45 mA in the south-east corner, and both rails reach it over long stretches of the mesh:

- The nearest VDD bump is at (239.66, 39.66), 32 um north of the hot spot. No VDD bump row lies south of y = 39.66. VDD runs south over M9 (28% of the layer per net), the core M7 (10%) and M5 (2%). On the run 14 map the VDD drop is 0.2 mV at the bump, 5 mV at y = 30, 10 mV at the top of the macros (y = 25) and 13 mV among the cells between them.
- The nearest VSS bump is at (214.66, 14.66), 32 um west. VSS runs east over M8 (28%) and the core M6 (5%). The cells at x = 215 read 1 to 2 mV, those at x = 230 to 244 read 10 mV.
- On top of that the hot macro has a local drop of about 6 mV on VSS and 3 mV on VDD. ``u_wc_data_2.u_macro`` spans y = 2.16 to 13.58 and has only one VSS M8 strap (y = 7.517) over it, against two VDD straps (3.946 and 11.089). Its own M7 VSS straps end at y = 12.568, and those of ``u_wc_data_3.u_macro`` above start at 13.660, so the VSS strap at y = 14.66 does not feed it. Its VSS current enters through the one M8 strap, and the VSS M9 strap at x = 243.236 carries no current south of y = 6.

::

    IR   16.59 mV u_wc_data_2.u_macro (247.088, 7.584)       run 14, VSS
    IR   12.19 mV u_wc_data_3.u_macro
    IR   10.32 mV u_wc_tag_2_u_macro_clock

Change
------

The core M7 straps are now at a pitch of 2.7 um in place of 5.4 um, with the same 0.544 um width, the largest in the layer's width table (the deck allows 0.64 um, but the technology LEF lists 0.544 as its widest M7). M7 was the least used signal layer (21% after global route on run 14), and it is the only free vertical layer above the cells. M6, which would carry VSS east, was already the most crowded layer (47%), so it was left alone. The M8 and M9 mesh, the feed points and the macro grids are unchanged. ``scripts/bump_sources.py --check`` passes on the new DEF, so ``signoff/ptw.sources.toml`` needs no update.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - M7 at 2.7 um
   * - VDD drop, storm
     - 2.308%
     - 2.140%
   * - VSS drop, storm
     - 2.370%
     - 2.320%
   * - M7 resource after derating
     - 725,066
     - 544,562
   * - M7 use after global route
     - 21.1%
     - 17.0%
   * - Overflow after global route
     - 43 tracks
     - 96 tracks (0 after the ECO)
   * - Router violations (route, ECO, fill)
     - 0, 0, 0
     - 0, 0, 0
   * - Setup at SS, func
     - +8.2 ps
     - +33.9 ps
   * - Hold at FF
     - +10.2 ps
     - +11.7 ps
   * - sign-off grid, drc
     - pass
     - pass (drc on 99 of 494 windows, as the deck draws them)

The setup and hold figures moved because the placement changed with the routing resource, not because of the grid itself. The overflow grew by 53 tracks (M2 33, M4 21, M6 59 edges) and detailed routing ended clean.

Open
----

- VDD now has 0.26 points of margin, but VSS has only 0.08, short of the 2.2% aimed at. The denser M7 mostly helps the north-south path of VDD. The VSS hot spot is local to ``u_wc_data_2.u_macro``, and the next steps are to feed it from the VSS M8 strap at y = 14.66 (M7 straps of the walk-cache grids carried across the abutment with ``u_wc_data_3.u_macro``) or to widen the core M6 over the south-east band, which costs M6 tracks. Neither was tried.
- The BIST workload was run on run 14 only.
- No router-side trial analysis was used, so the change was judged on one full flow and sign-off run.

Seen to fail
------------

``scripts/ir_map.py`` on a copy of ``ir/VDD.voltage.csv`` whose last header column was renamed exited 1 with ``IR FAIL ... header [...] is not [...]``.

Not taken into the main flow
----------------------------

The M7 change of this record stays on its development branch. The main flow
took the scan reorder and the large macros' 10.8 um M6 pitch at the same time,
to bring global-route overflow down, and the denser core M7 raised that
overflow from 43 to 96 tracks for 0.05 points of VSS margin. The final layout
therefore keeps M7 at 5.4 um, and its drop has not been measured: the walk
storm and BIST figures above for run 14 are the latest on the main grid.
