=============================================
Run r20: release run of the grade with its mends
=============================================

Run r20 is ``make grade-signoff THREADS=8 FLOW_THREADS=8`` in a fresh clone
of commit ``30de7c9`` with an empty ``build/``, on the machine of r19. Its
RTL, constraints and flow are those of r19 (``1b4a058``), and the commit
only takes the stale binary pointer name out of the synchroniser entry of
the crossings check (r19 record). It rebuilt the release 1.0 floorplan,
then the grade to its views, the whole sign-off run and the own checks,
with no stop. The make target ended with an error because of the two listed
own-check runs below.

Verdict
=======

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 205 s
   PASS  crossings    16 of 16 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 355 s
   PASS  slack        81 of 81 items passed, 445 s
   OPEN  sdc          30 of 33 items passed, 1461 s
   PASS  mutants      2 of 2 items passed, 2996 s
   PASS  rtl          6 of 6 items passed, 3187 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN downham_nfc_1ghz (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, levels, faults

The open item is the ready/busy driving cell, the tool row of
``signoff/pending``, in the same three modes as before.

The release bars (``signoff run ... --release -j 6 --out
build/signoff_release``) ran on r19's build at ``30de7c9``, whose final DEF,
synthesized netlist and hand-off netlist are byte for byte those of r20:

.. code-block:: text

   FAIL  sdc          30 of 33 items passed, 2841 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL downham_nfc_1ghz (not signed off): 29 passed; failed: sdc; not applicable: antenna, rebuilt, levels, faults

The release bars fail the pending item, as they must, and nothing else.

Results
=======

The final DEF, the synthesized netlist and the hand-off netlist of r20 are
byte for byte those of r19, and so are the sign-off figures, so the
figures and worst paths of the r19 record (``r19_worst_paths.txt``) stand
for r20. Setup is +4.9 ps at SS and hold +4.5 ps at FF in scan shift and
+8.1 ps in the functional modes. The core skew is 51.2 ps and the core
insertion 317.5 ps at SS, with 48,215 placed cells, an SLVT share of
14.93%, 1.34% of static IR drop and 87.1 mW at TT (estimate).

Own checks
==========

The four-state reset check passed on the RTL and on the final netlist
(1,892 output checks each, none unknown), and so did scan shift on 8 chains,
the SLVT share (7,197 of 48,215 cells), ready/busy with its drive model
check (305 inputs at ``BUFx4_ASAP7_75t_R``, 16 ready/busy bits at 60 ps, in
each mode), the clock tree check (core 51.2 ps of skew and 317.5 ps of
insertion at SS) and the settings copy test. The rate switch's plain,
``core_mid`` and ``chan`` runs passed on RTL and netlist. The ``core`` run
failed as listed:

.. code-block:: text

   switch rtl core: error: 1 of 2 resets asserted, 29 clock stops seen
   switch netlist core: error: 1 of 2 resets asserted, 29 clock stops seen

The completion unit's ``order``, ``errors``, ``reset_all`` and
``reset_chan_unit`` runs gave latency 3 cycles and a record gap of 1 cycle.
The seeded ``reset_chan`` runs gave back-to-back records of one vector in 13
of 15 seeds (19 cases, gap 1 cycle, latency 3 cycles over 463 cases), and
the locked bench's ``reset_chan`` run (seed 1) failed as listed:

.. code-block:: text

   reset_chan: BENCH FAIL at 342982.093 ns: completion unit: no records of one vector were offered back to back
   reset_chan seeds: 13 of 15 seeds with back-to-back records, 19 cases, worst gap 1 cycles, worst latency 3 cycles over 463 cases

The core reset test, the program order test (48 offsets, closest 635 core
cycles), the channel clock mux proof, the PHY word test and the settings
copy test passed. The crossing restart model failed on its 600 s time-out,
at step 52 of 55, as in r19:

.. code-block:: text

   UNIT RESET FAIL: time-out after 600 s, see build/1ghz/tests/unit_reset/sby.log

Run again alone on r20's staged sources with a limit of 2,400 s, it passed
every task at depth 55 in 767 s, so this machine needs more than the 600 s
that earlier machines did. The commit after the run raises the
script's default limit to 1,800 s and keeps the depth.

.. code-block:: text

   unit reset result: PASS at depth 55
   unit reset desc_cover: PASS at depth 55
   unit reset result_cover: PASS at depth 55
   UNIT RESET PASS

``make grade-unit-reset`` at commit ``7aef62f``, with the new default limit,
then passed on r20's build, every task at depth 55.

What failed or went unchecked
=============================

* ``sdc``, the ready/busy driving cell, a fault of the command. The
  project's ready/busy check covers the rest of the driver item.
* The rate switch ``core`` run and the completion unit ``reset_chan`` run
  (seed 1), as in every grade run since r09.
* The reset value of ``T_WB`` (96) does not cover tWB at 1 GHz. It is
  listed as a miss in the README, and software must write 0070h.
* Five mutants survive the bench, as in r18 and r19.
* The crossing restart model timed out at 600 s in the make target, and
  passed alone with a longer limit, as above.
* Releases 1.0 and 1.1 were not run again. Their last rebuild is r17, on
  commit ``eb2a911``, and no later commit changes their sources.
