Release run of 2.0: make signoff from a fresh clone
===================================================

Commit dda4527 was cloned into an empty checkout with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--release`` was run once, whole. It made
the derivative's sources from revision 2 and ``eco/3way/``, synthesized and
laid out its bank with spare groups and decap, then its top with eight
copies of that bank, ran the sign-off command with ``--release`` on the
bank's configuration and then on the top's, and then every project check,
the timing reports, the returns, the port timing, the coupling report, the
routed bank's equivalence with its self-test, the way choice proof and the
survivor proofs on their outputs and sources. It started at 20:21:52 UTC
on 2026-12-26 and exited 0 after 97 min 52 s.

The final DEFs are ``365a8580038f0eba`` for the bank, the same as in the
first full pass, and ``fc4fe22b9a27986d`` for the top, the same in every
build of the closure's flow. In the same clone, ``make handoff`` then wrote
2.0's views and passed its check (``rpe_top/views.rst``), and ``make
recovery-spare-top`` rebuilt the 1.5 DEFs unchanged: ``6a12e68106df2a4a``
for the bank and ``03d05308ec7ce7fe`` for the top.

An earlier whole run at 18ce21c, whose only difference was the two rows
that ``signoff/pending`` still held, gave the same verdicts, figures and
DEFs in 96 min 13 s (``runs/3way_closure.rst``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpe_bank_3way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_top_3way: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``"release": true``, and ``signoff/pending`` was empty.
The ``goals`` check held each die area to its frozen outline (12,440.0 to
12,441.0 um2 and 144,940.5 to 144,941.5 um2) and the top to one verdict a
cycle and at most 15 cycles of latency. The ``record`` check compared each
level's main figures with ``runs/signoff.csv`` (18 and 19 items), and the
``levels`` check found the bank's run passing on the same GDS and RTL.

.. list-table:: Main figures of 2.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - core clock
     - 888.8 ps
     - 888.8 ps
   * - setup slack at SS, every mode
     - +41.8 ps
     - +149.1 ps
   * - hold slack at FF, every mode
     - +3.8 ps
     - +4.4 ps
   * - clock skew at the registers
     - 31.6 ps
     - 48.9 ps
   * - power at TT, workload activity
     - 47.89 mW (39.06 mW in the files)
     - 387.66 mW
   * - static drop, sign-off's own sources
     - 0.256% VDD, 0.248% VSS, limit 0.6%
     - 1.661% VDD, 1.606% VSS, limit 1.8%
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 96.7% and 100%
     - 100% and 80%
   * - placed cells, with spares, ties and decap
     - 25,333
     - 11,868
   * - die area
     - 12,440.4 um2
     - 144,941.0 um2
   * - verdicts a cycle, latency
     -
     - 1.0, 14 cycles

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - every chain of both levels shifts at 100 MHz
   * - four-state reset
     - no control output unknown after reset, on RTL and both netlists
   * - flat timing, every mode at SS and FF
     - setup +41.8 ps and hold +3.8 ps, both inside a bank; across the
       banks' edges +159.2 ps and +4.7 ps
   * - SLVT share
     - bank 0.4%, top 0.2%, 0.4% in all, against 32%
   * - outline and utilization
     - the top's outline, strips, gaps, pins, chains and bump points; all
       126 return merge registers within 10 um of the spine's east end;
       the bank's function cells fill 52.8% of its core, within 52% to 54%
   * - per-copy drop at 1.25 x peak
     - 1.14% on VDD with copy 7 flooded (top 0.54%, bank 0.60%), 0.90% on
       VSS with copy 4, against 3% (estimates)
   * - memory BIST on the netlists at 888.8 ps
     - every run passes, faults in files 1, 2, 4, 5, 8 and 9 found
   * - spare reach
     - bank 21.6 um of 31.9 um, top 56.2 um of 57.4 um
   * - register-file clock lead
     - 43.8 to 58.1 ps at SS and 10.3 to 26.3 ps at FF, inside 20 to 85 ps
       and 10 to 45 ps, in every mode; a window that no lead meets fails
   * - cells by stage and purpose
     - bank 24,613 function cells and 10 files (917 hold), top 11,001
       (450 hold); a DEF whose component count disagrees fails
   * - timing reports
     - both levels in every mode at SS and FF, bank hold +3.8 ps at FF as
       in sign-off (``3way/timing/``)
   * - returns
     - into the merge registers +124.3 ps at SS and +8.2 ps at FF, out to
       the east strip +661.7 ps and +8.2 ps
   * - port timing
     - every group at SS and FF in every mode, top alone and flat
       (descriptor hold at FF +6.4 and +6.1 ps); a missing or broken SPEF
       fails
   * - coupling
     - 45 of 376 nets over a share of 0.45; a SPEF without coupling, a
       bad line and a missing net fail
   * - routed bank against the RTL
     - equivalent; one XOR made an XNOR gives a difference
   * - way choice
     - four proofs pass, three planted faults fail
   * - mutant survivors
     - five proofs pass, six companions fail

Layouts
-------

.. image:: rpe_bank/3way_layout.png
   :width: 300
   :alt: The released bank with M6 hidden, its ten files in one row and its spare groups ringed

.. image:: rpe_top/3way_layout.png
   :width: 600
   :alt: The released top with its eight banks, the spine between the rows and the spare groups ringed

Time
----

The run took 97 min 52 s of wall time and 512 min of user time (8.5 CPU
hours, 5.2 cores on average). For its first 40 minutes the project checks
of the earlier whole run ran beside it. The bank's sign-off took about
20 minutes, the top's about 40, and the project checks, reports and proofs
after them about 35.
