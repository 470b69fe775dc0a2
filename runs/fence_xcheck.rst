Port fence X check on the ECO netlist
=====================================

Release 1.1 fences a core port through PORT_FENCE, so that a core that failed test can be left with its wires at any value (Kilikiti-PTW interface, section Port fence). This check simulates the final netlist of ECO 1 in four states, in zero delay, with one port's inputs held at X, and shows that the fence keeps that X away from every control output. The runs below were made on 2026-12-25 between 05:32 and 05:34 UTC with commit f792afe, at two simulator threads, in ``build/fencex``.

The test
--------

The bench ``tests/gate/fence_xcheck_tb.sv`` drives the netlist with the pin list of the reset check. The three resets are held for their minimum with every input quiet. After that, the inputs of one port (``coreN_req_valid``, ``coreN_req_va``, ``coreN_req_lpid``, ``coreN_req_psize``, ``coreN_req_id`` and ``coreN_rsp_ready``) are set to X and stay there to the end. Scan is held off and the TAP stays in reset state with ``tck`` stopped.

Three phases follow, each in the interface's setting order (STATUS read as idle with ENABLE 0, PORT_FENCE written and read back, then ENABLE written):

#. ``enable``: the fence is set from reset, and ENABLE is written.
#. ``rst_n``: ``rst_n`` alone is pulsed for 16 clk with the fence set and ENABLE still 1.
#. ``presetn``: ``presetn`` alone is pulsed for 4 pclk. Every ready must then be 0 and PORT_FENCE must read 0. The fence is written again before ENABLE.

In every phase each of the three other ports sends three requests, and each must be taken and answered with the fault it should get:

==========  ========  =====  ===================================================
Request     ``lpid``  Size   Expected response
==========  ========  =====  ===================================================
id 1        0         3      fault 3, reserved page size, no memory read
id 2        7         0      fault 2, partition above the one-entry table
id 3        0         0      fault 2, the zero partition entry read over AXI
==========  ========  =====  ===================================================

The AXI side is a memory of zeros that takes every address and returns OKAY beats. The enable and presetn phases end with an invalidation of everything, which must be acknowledged. A run fails when:

- any control output (every core ``req_ready`` and ``rsp_valid``, ``axi_arvalid``, ``axi_rready``, ``inv_req_ready``, ``inv_ack_valid``, ``apb_pready``, ``apb_pslverr``) is unknown at a falling edge of ``clk`` or ``pclk`` after reset;
- the fenced port's ``req_ready`` or ``rsp_valid`` leaves 0 at any time, zero-width pulses included;
- an APB access ends with ``pslverr``, or PORT_FENCE or STATUS reads a wrong value;
- a working port's ready is not high within 16 clk of the ENABLE write, or within three cycles of the first clk edge that samples the ``rst_n`` release;
- a request is not taken, a response is missing, unowed or carries the wrong fault, or the invalidation is not acknowledged;
- test mode is not 0.

``make fence-xcheck`` runs the bench with each port fenced in turn, and then four runs with nothing fenced and only ``coreN_req_valid`` at X. Those four must end with an unknown control output, or the fenced runs would prove nothing. ``scripts/fence_xcheck.py`` judges the logs. A fenced run passes only with exit status 0, the PASS line, and every phase's read-back, traffic and acknowledgement lines present. An open run passes only with exit status 1, the FAIL line and an unknown control output, and with no time-out. A missing log or line, a simulator error and a time-out fail.

Commands
--------

From the worktree root, with the patched sources built under the run's own folder::

    make fence-xcheck ECO1_DIR=build/fencex/eco1 NETLIST=build/fencex/eco1_6_final.v \
      GATE_DIR=build/fencex/eco GATE_SIM_THREADS=2
    make fence-xcheck ECO1_DIR=build/fencex/eco1 NETLIST=build/fencex/release_6_final.v \
      GATE_DIR=build/fencex/release GATE_SIM_THREADS=2

Without arguments the target takes ``build/eco1/6_final.v`` and the patched package of ``build/eco1/src``. The two netlists are copies of the ECO's and the release's final netlists:

===========  ================================================================
Netlist      SHA-256
===========  ================================================================
ECO 1        72eaac53af931da6237a0cd18761a2fcd9b8d6b21ab8de48d4644990613453e2
Release 1.0  c54f6a39798488b111543078640fa7b1f40a47119859cd8ba8f1f9aade95b199
===========  ================================================================

Results
-------

=============================  =====================  ===========================================
Run                            ECO 1                  Release 1.0
=============================  =====================  ===========================================
fenced0 to fenced3             PASS, each             FAIL, each (65 or 66 failure lines)
open0 to open3                 X seen, as it must be  X seen, as it must be
Verdict                        FENCE XCHECK PASS      FENCE XCHECK FAIL
Wall time of the target        25 s                   38 s
=============================  =====================  ===========================================

On the ECO netlist every fenced run ends with 9 AXI reads, and each working port reports the same in every phase. From fenced2::

    XCHECK enable: PORT_FENCE 0100 written and read back 00000004
    XCHECK enable: core0 ready after 0 clk, took 3, answered 3 of 3
    XCHECK rst_n: core0 ready after 4 clk, took 3, answered 3 of 3
    XCHECK presetn: invalidation acknowledged after 12 clk
    XCHECK at the end: test mode 0, controls 10110000011010, 9 AXI reads

The ``rst_n`` figure counts falling edges from a release at a falling edge, so the ready rises three cycles after the first edge that samples the release. With no fence, the X on ``req_valid`` alone reaches the port's own ready first, one clk after that ready rises. From open2::

    XCHECK FAIL at 84.249 ns: core2_req_ready became x
    XCHECK FAIL at 88.504 ns: core3_req_ready became x

Bad input
---------

The release 1.0 netlist has no fence, and offset 0x018 is unlisted there. The same target on it fails in every fenced run, which is the run that shows the check can fail::

    XCHECK FAIL at 59.300 ns: APB write of 0x018 ended with pslverr 1
    XCHECK FAIL at 71.300 ns: enable: PORT_FENCE reads 00000000, written 4
    XCHECK FAIL at 82.973 ns: fenced core2_req_ready rose to 1
    XCHECK FAIL at 84.249 ns: core2_req_ready became x

The target was also seen to fail with ``GATE_TIMEOUT=0.3`` (every run exited 124 and was reported as a time-out), with a missing source file given to the simulator through ``GATE_SIM_FILES`` (exit 1, no log lines) and with a netlist path that does not exist (prepare fails).

What it does not show
---------------------

- ``coreN_rsp_ready`` at X says nothing about the fence. Four extra runs with only ``rsp_ready`` at X and no fence (``+floating=rsp_ready +fence=0000``, logs in ``build/fencex/rsp_ready``) passed with no unknown control output, because a port that owes no response masks its ready with its own ``rsp_valid`` of 0. The case of a response owed when the fence is set is not run.
- The fenced port's payload registers load X, as the specification allows. A probe at 250 ns of fenced0 read ``in_valid`` at 0 and ``in_key[0]`` at X. These flops are on the scan chains, so a capture with that core's wires at X would unload X. Scan is held off here.
- The memory holds zeros, so no walk goes past the partition entry. Hits, group and host reads, merges, throughput and latency next to a fenced port are not checked.
- PORT_FENCE written while ENABLE is 1, more than one port fenced, BIST and the TAP with a fence set, and X on the port during the first reset are not run.
- The run is in zero delay, and unknowns are sampled at falling edges only. The fenced port's two outputs are watched on every change.
