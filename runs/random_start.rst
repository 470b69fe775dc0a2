Random start
============

The sign-off command's gate-level check runs every bench run from three random starts and from all ones. It failed on the synthesized netlist, and the RTL bench failed the same way. The fault was traced to the bench's L2 memory model, not to the design. The RTL is unchanged.

Failure
-------

With the RTL bench of ``build/signoff_bench`` (tree at 008ac99), seed 1 and a random start (``+verilator+rand+reset+2``):

.. code-block:: text

   BENCH FAIL 12034.1 ns section 33: port 0 id 1 request 42 (ticket 101): got 01b1a40f0294b6, expected one of 50000000000000

and from all ones (``+verilator+rand+reset+1``):

.. code-block:: text

   BENCH FAIL 4573.4 ns section 11: port 2 id 14 request 57 (ticket 91): got 10000000000000, expected one of 40000000000000

Section 33 of ``test=inval`` is the back-to-back invalidations while walks are in flight. The expected answer is a host page fault (code 5), because the level 4 host entry of the moved page is not in memory and must read as zero.

Cause
-----

In a scratch copy of the sources under ``build/``, a run printed each context's state changes and every read that the L2 model accepted with its data, and a script compared a zero start with a random one at seed 1. Every read address, ID and cycle was the same in both runs. In the random run, context 0 at level 4 found a valid leaf where the zero run found an invalid entry, and went on to fill the host translation cache instead of answering with the fault. The answer's page number (``1a40f0294b6``) sits inside the data that the model returned for that line.

The L2 model keeps memory lines in an associative array and read a missing line as ``lines.exists(line) ? lines[line] : '0``. The simulator reads the element before it tests ``exists()``. That read inserts the line with the array's default value, and a random start fills that default with noise (all ones from a start of ones). Every line that the case never wrote then read back as the same noise in place of zeros. The response array ``line_resp`` was read the same way. The walker answered correctly for the data it was given.

The design was also checked for start-state dependence directly. With the fixed bench and the model's ``+debug_axi`` trace, the read trace (address, ID and time of every accepted read) of each of the nine runs at seed 1 is identical from a zero start, a random start and all ones.

Fix
---

``tb/ptw_l2_model.sv`` now tests ``exists()`` in an ``if`` and reads the element only when the line is present, both for read data and responses and in ``write_line``. The missing line then reads as zero from any start.

Runs
----

Every run is the bench binary of ``build/signoff_bench`` with ``+period_ns=0.851`` from the worktree root. "Zero" is no random start, seeds 1 to 4 use ``+verilator+rand+reset+2`` and "ones" uses ``+verilator+rand+reset+1`` at seed 1. Before is tree 008ac99, after is commit 239d46a.

==============  ===========  ====================  =================  ==================
Run             Zero before  Seeds 1 to 4 before   Ones before        Every start after
==============  ===========  ====================  =================  ==================
hit             pass         pass                  pass               pass
storm           pass         pass                  pass               pass
bist_apb        pass         pass                  pass               pass
tap             pass         pass                  pass               pass
inval           pass         1, 2, 4 fail (s. 33)  fail (s. 33)       pass
reset           pass         pass                  pass               pass
errors          pass         pass                  pass               pass
backpressure    pass         pass                  pass               pass
review          pass         pass                  fail (s. 11)       pass
==============  ===========  ====================  =================  ==================

After the fix all 54 runs (nine runs from six starts) pass. ``signoff run signoff/ptw.toml --only lock,design,bench -j 4 --out build/signoff_bench`` passes on 239d46a (design 14 of 14, bench 14 of 14, lock not applicable).

Not run
-------

- The gate-level check itself was not run, because it needs a synthesized netlist and the fix touches only the bench.
- The mutant check was not run, since no RTL changed.
