===========
Release 1.0
===========

Release 1.0 is commit ``308e832``. Its release run is run r05, the
``make signoff`` of a clean checkout of that commit. Later commits change documents and
run records, which neither the flow nor the sign-off configuration reads, and
add two rows of the project's own to ``signoff/pending`` (the bench time and
the surviving mutants), whose keys no check of the command judges.

Verdict
=======

The release bars were run once on the build of r05 with
``signoff run signoff/downham_nfc.toml --release``. Under the release bars an
item listed as pending counts as a failure, so the ready/busy item that r05
left open fails.

.. code-block:: text

   FAIL  sdc          30 of 33 items passed, 1816 s
   SIGNOFF FAIL downham_nfc (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

Run r06, a clean checkout of commit ``bb36d68`` on a new host with version
1.6d of the command, repeated every figure of r05, and the release bars on
its build gave the same verdict line.

The whole run of r05 gave ``SIGNOFF OPEN downham_nfc (not signed off): 28
passed; open: sdc``, and the project's checks passed. The block is not
signed off.

Figures
=======

The figures against the targets are those of run r05.

==================================  ======================  ===================
Target                              Limit                   Release 1.0
==================================  ======================  ===================
Setup at SS, every mode             0 ps                    +41.9 ps
Hold at SS and FF, every mode       0 ps                    +5.6 ps (scan, FF)
Skew, every domain                  80 ps                   35.4 ps (scan, FF)
Core insertion                      350 ps                  293.1 ps
Channel insertion                   380 ps                  217.4 ps
SLVT share                          25%                     14.11%
Static drop, each rail              2%                      1.46%
Shortest channel clock phase        625 ps                  625 ps
Die area                            18,600 um2              18,581 um2
==================================  ======================  ===================

Views
=====

``make views`` wrote the LEF abstract, the final netlist, the Liberty models
of ``full_rate`` and ``compat_rate`` at SS and FF, the SDC of each of the
three modes, and the SPEF at SS and FF. ``make finish`` wrote the GDS, whose
SRAM macros are empty cells.

Open
====

* The ``sdc`` driver item on ``phy_rb_n``, a fault of the command.
* Four surviving mutants, for which no stimulus within the specification
  was found (reasons in the r06 record). The bench took 48 s in r05 and
  19.5 s in r06, against 40 s, so its time depends on the host.
* SRAM timing and power rest on typical-only views and are estimates.
