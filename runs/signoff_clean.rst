Release run: make signoff from a fresh clone
============================================

Commit af8e157 was cloned into an empty checkout with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--release`` was run once, whole. It rebuilt
both levels from RTL to GDS, ran the sign-off command with ``--release`` on
the bank and then on the top, then the project's checks and the timing
reports. It exited 0 after 58 min 19 s on 15 cores (sign-off at ``-j 8``, the
layout flows at 8 threads and the top at 4).

The final DEF files equal those of every earlier build of the same flow
(``a673b9bea8faa1ab`` for the bank, ``cc4c0dfd73399853`` for the top), so
the flows repeat exactly from committed files.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpe_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``"release": true``. ``signoff/pending`` was empty, so
nothing was open. The ``record`` check compared each level's main figures
with ``runs/signoff.csv`` (18 and 19 items, all within 2%). The ``levels``
check found the bank's run passing on the same GDS and RTL.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - setup slack at SS, every mode
     - +39.7 ps
     - +97.6 ps
   * - hold slack at FF, every mode
     - +5.4 ps
     - +4.4 ps
   * - slack items
     - 54 of 54
     - 60 of 60
   * - clock skew at the registers
     - 44.4 ps
     - 45.3 ps
   * - power at TT, workload activity
     - 34.25 mW
     - 278.98 mW (eight copies at 34.25 mW)
   * - static drop, sign-off's own sources
     - 0.23% (limit 0.8%)
     - 1.49% (limit 1.6%)
   * - placed cells
     - 19,537
     - 16,120
   * - mutants, all and control
     - 90% and 90%
     - 96.7% and 85%
   * - die area
     - 9,135.5 um2
     - 97,070 um2

DRC ran on 36 of the bank's 100 windows and on 207 of the top's 1,035 windows,
as the sign-off command draws them, and judged only the rules that stock
blocks do not break. The kit has no antenna rules and no LVS deck, so the GDS
metal and vias were traced to the cells' pins and no device was extracted.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Check
     - Result
     - Figures
   * - ``check-scan``
     - PASS
     - every chain of the bank and the top shifts at 100 MHz
   * - ``check-reset``
     - PASS
     - RTL and netlists of both levels, no control output unknown
   * - ``check-flat-timing``
     - PASS
     - worst setup +39.7 ps at SS, hold +5.4 ps at FF, in every mode
   * - ``check-slvt``
     - PASS
     - top 2.1%, bank 0.7%, 0.8% of 172,416 cells
   * - ``check-outline``
     - PASS
     - die 440.586 x 220.320 um (aspect 1.9998), spine 9.990 um, gaps 5.988
       um, bank utilization 53.2%
   * - ``check-drop``
     - PASS
     - worst copy 1.45% on VDD (copy 4), 1.24% on VSS (copy 7)
   * - ``bist-netlist``
     - PASS
     - clean, stuck-at and coupling runs, each at the expected macro
   * - ``timing-reports``
     - PASS
     - 12 jobs, every mode at SS and FF

The records behind each check are ``rpe_top/flat_timing.rst``,
``rpe_top/instance_drop.rst``, ``rpe_top/bist_netlist.rst`` and
``timing.rst``.

Runs on the same build
----------------------

After the release run, in the same checkout:

* ``make handoff`` built every view of both levels, read each back and passed
  the comparison of the top's port arcs with flat timing at SS, TT and FF
  (2 min 30 s, ``rpe_top/views.rst``).
* ``make checks-selftest`` passed: each of the project's checks failed on its
  bad case, among them the outline with the aspect bound set to 2.01 to 2.02,
  the bank's utilization target set to 51%, and flat timing with a missing
  parasitics file.
* ``make check-drop DROP_LIMIT=1.2`` failed, as it must, on copy 4 (VDD,
  1.45%) and copy 7 (VSS, 1.24%).

The landing check (``.ci/run``, ``make ci``) passed on the same commit in a
fresh clone with an empty ``HOME`` in 11 min 28 s.

Not run
-------

The sign-off command's ``--seed`` was left at its default, so the other DRC
windows were not drawn. Timing was judged at TT by the sign-off command only.
