Three-way derivative, closure and release 2.0
=============================================

The first full pass (``runs/3way.rst``) left two project checks open:
flat timing missed hold at FF on a descriptor input, and 8 return merge
registers stood outside their window at the spine's east end. This record
gives the causes, the fixes and the runs up to the release run of 2.0
(``runs/signoff_release_2.0.rst``). The derivative's RTL, outlines and
bank layout are unchanged. Only the top's placement stage changed, so the
bank's final DEF is still ``365a8580`` and the top was laid out again from
placement.

Flat timing and the reports
---------------------------

Sign-off reads the parasitics and then the constraints, whose port delays
count from the register nearest the mean clock arrival. The project's flat
timing and timing reports read the constraints first, so they picked that
register from arrivals without wire delay. On the first pass's outputs:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Constraints before the parasitics
     - Constraints after the parasitics
   * - flat timing, reference at FF
     - bank 2's ``u_level24.write_generation``, 230.0 ps early on the wires
     - bank 1's ``u_level16.u_window.g_group[4].previous_bits[8]``,
       242.2 ps early
   * - flat timing, hold at FF
     - -3.8 ps (``desc_data[58]``), 17 ends, -34.1 ps in all
     - +3.8 ps (inside a bank); ``desc_data[58]`` +8.4 ps
   * - bank timing report, hold at FF
     - +1.1 ps (reference at 114.8 ps)
     - +3.8 ps, as sign-off (reference at 118.0 ps)

The first pass put the miss in the west strip's clock, by setting the
strip's late arrival (283 ps) against the reference's early one (230 ps).
Mean arrivals on the wires at FF (``make 3way-port-timing``): 256.7 ps over
the top's 1,516 registers, 260.2 ps over the west strip's 142, 259.2 ps over
the banks' 38,488 and 259.1 ps over all of them. The strip's port registers
stand at the engine's mean, so no change to the tree or to the input paths
follows. The derivative's flat timing and reports now read the constraints
after the parasitics; the checks of 1.0 to 1.5 keep their order.

The flat view reads each bank's extraction after the top's, so a net that
crosses a bank's edge carries the bank's share alone. The first version of
the port timing report read the top's extraction again at the end and put
the banks' registers 13.6 ps earlier (245.6 ps mean at FF), which gave a
flat hold of -4.7 ps on ``desc_data[58]``. Read as flat timing reads it,
the report gives +8.4 ps. On the clock net into bank 3, the bank's share
reaches its first tree buffer at 135.0 ps (early, FF) and the top's share
at 125.8 ps.

Tried and dropped: an estimate of flat timing's reference in the top's ECO
stage, from each bank's clock pin arrival and the bank's own mean early
latency after its first tree buffer (4,811 registers, 108.7 ps at FF). It
put the reference 3.2 ps before the top's own (236.7 against 240.0 ps
early) where flat timing finds it 2.4 ps after, because it leaves out the
bank's clock port net, and it held the core clock's inputs to a margin
that flat timing does not ask for. The layout built with it went through
the top's sign-off once (below) and was then built again without it.

Return merge registers
----------------------

The 126 merge registers are packed at the spine's east end and legalised
after global placement. On the first top, cells that global placement left
in the spine's last rows pushed 8 of them to 11.0 um from the end; all
packed places lay within 10 um. They are now legalised in a region of the
spine's last 10 um (508.248 to 518.196 um), and the outline check passes on
the routed top with all 126 within 9.95 um. Returns, top alone before the
spares (``make 3way-returns``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - First top
     - Merge region
   * - into the merge registers, setup at SS
     - +176.3 ps
     - +124.3 ps
   * - into the merge registers, hold at FF
     - +11.7 ps
     - +8.2 ps
   * - out to the east strip, setup at SS
     - +678.7 ps
     - +661.7 ps
   * - out to the east strip, hold at FF
     - +10.6 ps
     - +8.2 ps

Cells of the top by purpose, from synthesis to the spares
(``make 3way-accounting``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Purpose
     - First top
     - Merge region
   * - synthesis
     - 7,307
     - 7,365
   * - hold
     - 416
     - 450
   * - repeater
     - 1,908
     - 2,039
   * - remap
     - 729
     - 333
   * - merge chain
     - 68
     - 517
   * - clock
     - 221
     - 231
   * - function cells
     - 10,715 (8 banks)
     - 11,001 (8 banks)

On the first top the repair after the clock tree restructured the merge
chain (449 of its 517 gates replaced, 460 remapped cells added). On the new
placement it did not, and the chain's gates stay as placed.

Router's figures of the new top, setup at SS and hold at FF in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Setup
     - Hold
   * - placement
     - +135.9
     - +2.0 (ideal clocks)
   * - clock tree
     - +139.1
     - -48.4 (repaired in the ECO stage)
   * - global route
     - +61.3
     - -75.5
   * - ECO on extracted wires
     - +124.3
     - -55.7 before, +8.1 after

Proofs and reports added
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Result
     - Target
   * - routed bank against the RTL
     - equivalent, 1,735 compare points, 5 s; the four points that
       sign-off left on random cycles (``u_level24.fetch_failed[0]`` and
       ``[2]``, ``u_level24.write_word[0]``, ``u_level8.write_word[0]``)
       are inside the proof; one XOR made an XNOR gives a difference
     - ``make 3way-bank-equiv-final``
   * - way choice against the two-compare form
     - relations and choice proved for both tables; a tie turned the
       wrong way, a reversed tie bit and a late sum register each fail
     - ``make 3way-choice-equiv``
   * - mutant survivors
     - bank 19, top 92, 93, 101 and 110 proved on their units with no
       depth bound; six companions fail as they must
     - ``make 3way-survivors``
   * - coupling
     - 377 nets, 70 over a share of 0.45 on the first top
     - ``make 3way-coupling``
   * - port timing
     - every group at SS and FF in every mode, top alone against flat
     - ``make 3way-port-timing``

The survivor proofs carry over to the ports by rules that are either
proved on the enclosing unit (the select register's timing) or read off
its RTL (which requests are served while the select is low, the BIST
start's delay, the comparison of read data). For 110 the proof compares
``bist_fail`` while ``bist_done`` is 1. The TAP reads the fail bits behind
``done`` synchronised to ``tck``, which can stay 1 for two to three
``tck`` periods after a core reset that follows a finished BIST, so a
capture in that window after a short core reset is not covered. This rests
on reasoning and is listed.

The way choice proof leaves out states where two ways of a set hit, which
the tag write rule excludes but no proof shows.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Layout
     - Result
   * - top, ``-pre``
     - merge region, ECO with the dropped estimate
     - SIGNOFF FAIL on ``levels`` and ``record`` only, 28 passed:
       the bank's GDS had been streamed again and no bank run had judged
       it, and the run's name had no row. Setup +149.2 ps, hold +4.4 ps,
       goals 4 of 4 (die area 144,940 um2), ``ir``, ``drc`` and
       ``mutants`` passed. 40 min.
   * - both, whole
     - the released flow (18ce21c)
     - ``make signoff --release`` from a fresh clone: SIGNOFF PASS at both
       levels (29 and 30 checks), every project check passed; 96 min. The
       two rows of the first pass were still in ``signoff/pending``.
   * - both, release
     - the released flow (dda4527)
     - the release run (``signoff_release_2.0.rst``), the same verdicts,
       figures and DEFs, with ``signoff/pending`` empty

The landing check ran beside the first of the two whole runs (21.2 min,
passed), and the second started while the first's project checks were
still running. Between them only ``signoff/pending`` and the tools notes
changed.
