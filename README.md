# Brookings-RPE

Brookings-RPE is the prefix reputation engine of a carrier DDoS mitigation ASIC,
one per 400G pipeline. Every core cycle it takes a 64-bit descriptor, looks up
the /24, /16 and /8 prefixes of its source address, decays and updates their
four class scores, and fourteen cycles later returns a 32-bit verdict with one
of eight policing classes. It is built on ASAP7 as a top,
`rpe_top`, with eight copies of one hardened bank partition, `rpe_bank`, each
holding its share of the three tables in seven register files, in two speed
grades with the same outlines, ports and pin places: 1.125 GHz (releases 1.3
and 1.6) and 1.25 GHz (releases 1.4, 1.5 and 1.6). Release 2.0 is a
three-way derivative at 1.125 GHz with ten register files a bank in larger
outlines, and 2.1 is that derivative with the TAP mended.

![Routed rpe_top of release 2.1 with its eight banks and spare groups](runs/rpe_top/3way_tap_layout.png)

**Releases 2.1 and 1.6** mend two faults of the TAP's access to memory BIST
in every released part: the run bit of `MBIST_CTRL` and the instruction
register took their value at the rising `tck` edge that leaves Update-DR
(Update-IR), so a run written just before `tck` stopped did not start, and
a status read in the two `tck` cycles after a core reset could show a
failing run as passed. Release 2.1 is the three-way derivative with the
mend, and 1.6 is revision 2 with it at 1.125 GHz and in the 1.25 GHz grade.
The RTL and testbench changes are ECO patches (`eco/tap/`, `eco/tap.mk`),
and each new test fails on the released RTL (`make tap-bench-before`). The
banks are those of 1.3, 1.5 and 2.0, unchanged, and each top is
synthesized and laid out again in its release's outline, pin places and
supply grid (`flow/tap.mk`, `doc/plan.rst` "TAP update edge and BIST
status", `runs/tap.rst`). Releases 1.0 to 2.0 keep both faults
(`doc/integration.rst`, "Releases 1.6 and 2.1"). `make signoff` is now
release 2.1, `make signoff-1.6` gives both parts of 1.6, and `make handoff`
gives 2.1's views.

**Release 2.0** is the three-way derivative of revision 2 at 1.125 GHz:
a third way in the /24 and /16 tables, 768 /24, 384 /16 and 32 /8 entries
a bank in ten register files, 80 in all, its own `ID` (0x52504533) and
IDCODE (0x15253001), an 82-bit `MBIST_STATUS`, a bank of 119.988 x
103.68 um and a top of 538.434 x 269.190 um (`doc/plan.rst` "Three-way
derivative", `runs/3way.rst`, `runs/3way_closure.rst`). Its RTL and
testbench are patches on revision 2 (`eco/3way/`), its flow settings
`flow/3way.mk`, its configurations `signoff/rpe_bank_3way.toml` and
`signoff/rpe_top_3way.toml`, whose locked limits hold its outlines as
die-area goals. The closure found that the first pass's flat timing miss
came from the check, which picked its reference register before reading
the parasitics, and kept the return merge registers in a region of the
spine's last 10 um. One `make signoff SIGNOFF_FLAGS=--release` from a
fresh clone of dda4527 with an empty build folder gave SIGNOFF PASS for
`rpe_bank_3way` (29 checks) and `rpe_top_3way` (30 checks) with the
release bars and every goal met, and every project check passed on their
outputs (`runs/signoff_release_2.0.rst`). `signoff/pending` is empty.
`make 3way-handoff` gives 2.0's views (`doc/integration.rst`); the same
clone rebuilt the 1.5 DEFs unchanged.

**Release 1.5** is the 1.25 GHz grade laid out again from the grade's own
syntheses with the cells that no function needs taken out at their cause
(`flow/recovery.mk`, `runs/recovery.rst`, `doc/plan.rst` "1.25 GHz grade,
area and power recovery"). The bank's register files hang two levels of
the clock tree above the leaves, so they are clocked ahead of the registers
that write them and their inputs need no hold cells; hold repair pads only
the ends that miss its margin; and the top's repair after global routing no
longer buffers nets against crosstalk, which sign-off does not judge. The
bank keeps 984 hold cells instead of 2,465 and fills 52.9% of its core; the
top keeps 574 instead of 1,674 and 10,678 function cells instead of 15,789;
its descriptor inputs lose their padding. RTL, syntheses, outlines, ports,
pin places, floorplan, supply grid, scan chains and spare mix are those of
1.4, so a chip team gets new timing and power views of the same footprint
(`doc/integration.rst`). One `make signoff SIGNOFF_FLAGS=--release` from a
fresh clone of a19b030 with an empty build folder built 1.5 and gave
SIGNOFF PASS for `rpe_bank_1250mhz_recovery` and `rpe_top_1250mhz_recovery`
with the sign-off command's release bars and the plan's power goals, and
every one of the project's own checks passed on their outputs
(`runs/signoff_release_1.5.rst`). The same clone rebuilt the 1.4 DEFs
unchanged. `make signoff-1.5` now repeats that run, and `make handoff-1.5`
gives 1.5's views.

**Release 1.4** (commit 7028cbc, `runs/signoff_release_1.4.rst`) is the
first layout of the 1.25 GHz grade of revision 2: the same engine, with its
core clock at 800 ps in the functional and memory BIST modes, synthesized
and laid out again from the revision 2 sources by the flow of 1.0 and the
spare and decap stages of 1.2 (`flow/grade.mk`, `runs/grade.rst`). It is
built by `make grade` (final DEFs bank `b49a36df`, top `6b4d1eea`, rebuilt
unchanged with the scripts of 1.5) and signed off again by `make
signoff-1.4`, which passed whole at commit 326e4ed (63 min).

**Release 1.3** (commit 36ab610, `runs/signoff_release_1.3.rst`) is the
1.125 GHz part and stays as it was: revision 2 made by metal and via masks
alone on the routed layouts of 1.2 (`runs/rev2.rst`). Revision 2 adds half
the descriptor's severity, rounded down, at /8, and the TAP's `IDCODE` reads
0x25250001 (version 2) and the AHB `ID` register 0x52504532 ("RPE2"). It is
built by `make rev2-bank rev2-top` and signed off again by `make
signoff-1.3`, which passed whole at commit 84a0068 with the scripts of 1.4.

**Release 1.2** (commit 1486012, `runs/signoff_release_1.2.rst`) added groups
of spare cells and decap fill to both levels as a physical ECO on the 1.1
layouts (`runs/spare.rst`), and is signed off again by `make signoff-1.2`.

**Release 1.1** (commit 2289360, `runs/signoff_release_1.1.rst`) added
checkerboard data backgrounds to the banks' memory BIST as a functional ECO
on the 1.0 layouts. Its RTL and testbench changes are the patches in `eco/`,
which releases 1.2 and 1.3 keep. It is signed off again by `make signoff-1.1`.

**Release 1.0** (commit af8e157, `runs/signoff_clean.rst`) is still built by
`make` and signed off by `make signoff-1.0`.

## Targets and results

The figures of 1.5 come from its release run, one `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of a19b030 with an empty build
folder (`runs/signoff_release_1.5.rst`, `runs/recovery.rst`), those of 1.4
from its release run at 7028cbc (`runs/signoff_release_1.4.rst`,
`runs/grade.rst`), and those of 1.3 from the release run of 1.3 at 36ab610
(`runs/signoff_release_1.3.rst`).
Figures that rest on the register files' typical-only views are estimates.
Cell targets are compared with the function cells, without the spare, tie
and decap cells.

| Target | Specification | 1.3, 1.125 GHz | 1.4, 1.25 GHz grade | 1.5, 1.25 GHz recovery | Record |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.8 ps (1.3), 800 ps (grade); 27 ps uncertainty | bank +39.4 ps, top +97.6 ps, flat +39.4 ps | bank +28.1 ps, top +7.4 ps (a descriptor input), flat +26.1 ps | bank +27.2 ps, top +89.8 ps (descriptor inputs +178.0 ps), flat +27.2 ps | sign-off `slack`, `make check-flat-timing` |
| Hold at FF, 8 ps uncertainty | no violation | bank +6.0 ps, top +4.5 ps, flat +6.0 ps | bank +6.9 ps, top +8.8 ps, flat +6.9 ps | bank +4.1 ps, top +5.6 ps, flat +4.1 ps | sign-off `slack`, `make check-flat-timing` |
| Fabric clock, TCK, scan shift, BIST modes | 500 MHz, 50 MHz, 100 MHz, core clock | every mode met at SS, TT and FF (bank 54, top 60 slack items), and flat at SS and FF | the same | the same | sign-off `slack` |
| Port budgets | 400 ps in, 355 ps out, AHB 1.0 ns | met | met | met | sign-off `sdc`, `slack` |
| Latency | at most 15 cycles, fixed | 14 cycles | 14 cycles (same RTL) | 14 cycles (same RTL) | bench workload run |
| Throughput | one descriptor a cycle, no stall | 1.0 verdicts per cycle | the same | the same | bench workload run |
| Top outline | twice as wide as tall | 440.586 x 220.320 um (aspect 1.9998) | the same | the same | `make check-outline` |
| Channels | at most 10 um | spine 9.99 um, gaps 5.99 um | the same | the same | `make check-outline` |
| Bank utilization | 53% | 53.4% of the routed bank's core by its function cells, 54.0% with the spare cells | 54.2% (54.9% with the spare cells), reported against 53% in the 1.3 outline | 52.9% (53.9% with the spare cells), held to 52% to 54% | `make check-outline` |
| Layers | bank M1 to M6, top to M7, M8 and M9 power | met | met | met | sign-off `routing` |
| SLVT share | at most 32% | bank 0.7%, top 2.0%, 0.8% in all (spare cells counted) | bank 2.5%, top 3.9%, 2.6% in all | bank 2.8%, top 0.5%, 2.7% in all | `make check-slvt` |
| Static IR drop at 1.25 x peak | at most 3% per rail, worst of eight copies | 1.45% on VDD (copy 4), 1.25% on VSS (copy 7), estimate | 1.61% on VDD (copy 4), 1.34% on VSS (copy 7), estimate | 1.60% on VDD (copy 4), 1.34% on VSS (copy 7), estimate | `make check-drop` |
| IR share of each level, sign-off | bank 0.8% and top 1.6% (1.3); bank 0.6% and top 1.8% (grade) | bank 0.26% at 34.3 mW, top 1.49% at 279.6 mW | bank 0.26% at 38.2 mW, top 1.66% at 311.1 mW | bank 0.25% at 38.0 mW, top 1.65% at 309.0 mW | sign-off `ir` |
| Cells | bank 22,000, top 15,000, 191,000 placed in all | function cells: bank 19,877, top 16,120, 175,136 in all; spare, tie and decap cells besides: bank 400, 80 and 12,528, top 462, 88 and 57,825 | function cells: bank 20,543, top 15,789, 180,133 in all; spare, tie and decap cells besides: bank 480, 96 and 11,749, top 1,365, 260 and 57,613 | function cells: bank 19,124, top 10,512, 163,504 in all; spare, tie and decap cells besides: bank 700, 140 and 12,710, top 441, 84 and 58,621 | `runs/spare.rst`, `runs/grade.rst` |
| Coverage | 90% of lines and branches | met at both levels | met at both levels | met at both levels | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | bank 90% and 95%, top 96.7% and 85% | the same | the same | sign-off `mutants` |
| Scan shift, four-state reset | every chain shifts, no control output unknown | pass at both levels, spare flops off the chains | the same | the same | `make check-scan`, `make check-reset` |
| Memory BIST on the netlists | March C- on solid and checkerboard backgrounds through the TAP | pass; stuck-at, inter-word and intra-word coupling faults found at their macro | the same, with the core clock at 800 ps | the same, with the core clock at 800 ps | `make bist-netlist`, `runs/rpe_bank/eco.rst` |
| Spare reach | the plan's reach from every function cell to a spare of each kind | bank 20.8 um of 29.4 um; top 51.9 um of 64.1 um but for the OR2 and AND2 that revision 2 took (66.6 and 67.9 um) | bank 18.7 um of 19.4 um, top 25.7 um of 26.3 um | bank 15.4 um of 16.9 um, top 43.0 um of 50.2 um, the reach of 1.5's own timing | `make check-rev2-reach`, `make grade-reach` |
| Revision 2 | /8 adds severity >> 1; `IDCODE` 0x25250001; `ID` 0x52504532 | met: `+test=revision` passes on revision 2 and fails on revision 1 | the same RTL | the same RTL | sign-off `bench`, `make rev2-bench-before` |
| Metal-only change (release 1.3) | no cell added, removed, moved or resized; nets rerouted within the change table | 0, 0, 0, 0 at both levels; 11 nets rerouted in the bank (the table's 11), 14 at the top (11 and 3 neighbours) | not a metal change | not a metal change | sign-off `frozen`, `goals` |
| Masks changed against 1.2 | metal and vias only | V1, M2 to M6 and V2 to V5 at both levels | every mask new | every mask new | `make rev2-masks` |
| Hold cells (1.5) | at most half of 1.4's at each level | | bank 2,465, top 1,674 | bank 984, top 409 | `make recovery-accounting` |
| Power goals (1.5) | below 1.4 at both levels; the plan's goals | | bank 38.20 mW, top 311.11 mW | bank 38.01 mW of 38.11 mW, top 309.02 mW of 309.9 mW | sign-off `goals` |
| Register-file clock lead (1.5) | the plan's window, 20 to 85 ps at SS and 10 to 45 ps at FF | | files 21 to 33 ps after the registers at SS | 24.8 to 62.7 ps at SS, 11.5 to 33.5 ps at FF | `make recovery-file-clock` |
| Sign-off verdict | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, release bars | SIGNOFF PASS at both levels, release bars | SIGNOFF PASS at both levels, release bars | sign-off, `--release` |

### Releases 1.6 and 2.1, the TAP mended

The figures of 1.6 and 2.1 come from the sign-off runs of their
configurations in one checkout with `--record` and from the project's
checks on their outputs (`runs/tap.rst`); no release run from a fresh
clone was made. Each bank is that of its release, unchanged, and its
figures are those of the release. Figures through the register files are
estimates.

| Target | Specification | 1.6, 1.125 GHz | 1.6, 1.25 GHz grade | 2.1, three-way | Record |
|---|---|---|---|---|---|
| Run bit written with `tck` stopped after Update-DR | the run starts (IEEE 1149.1 update on the falling edge) | `engine_ready` falls 4 core cycles after that edge | the same RTL | `engine_ready` falls 4 core cycles after that edge | bench `tap` run; fails on the released RTL (`make tap-bench-before`) |
| `MBIST_STATUS` right after a core reset | done with the last run's fail bits, or done 0 | done 1 with 0x7efdfbf7efdfbf at the first and second edge after `rst_n` | the same RTL | done 1 with 0x7fdff7fdff7fdff7fdff | bench `bist` run; fails on the released RTL |
| Status crossing into `tck` | accepted for a reason that holds under every reset | qualified by the synchronized done, verified | the same | the same | sign-off `crossings` |
| Core clock, setup at SS with 5% OCV | 888.8 ps (800 ps in the grade), 27 ps uncertainty | bank +39.4 ps, top +121.8 ps, flat +39.4 ps | bank +27.2 ps, top +101.6 ps, flat +27.2 ps | bank +41.8 ps, top +120.1 ps, flat +41.8 ps | sign-off `slack`, flat timing |
| Hold at FF, 8 ps uncertainty | no violation | bank +6.0 ps, top +3.2 ps, flat +1.1 ps (a descriptor input) | bank +4.1 ps, top +6.8 ps, flat +4.1 ps | bank +3.8 ps, top +3.1 ps, flat +1.6 ps (a descriptor input) | sign-off `slack`, flat timing |
| Fabric clock, TCK, scan shift, BIST modes | 500 MHz, 50 MHz, 100 MHz, core clock | every mode met at SS, TT and FF | every mode met at SS, TT and FF | every mode met at SS, TT and FF | sign-off `slack` |
| Footprint | the release's outline, ports and pin places | those of 1.3; the bank's every cell, place and wire | those of 1.5 | those of 2.0 | sign-off `frozen` |
| IR share of each level, sign-off | bank 0.8% and top 1.6% (1.125 GHz); bank 0.6% and top 1.8% (grade and 2.1) | bank 0.26% at 34.32 mW, top 1.49% at 279.09 mW | bank 0.25% at 38.01 mW, top 1.65% at 309.16 mW, under 1.5's power goals (38.11, 309.9 mW) | bank 0.256% at 47.89 mW, top 1.661% at 387.94 mW | sign-off `ir`, `power` |
| Static IR drop at 1.25 x peak, worst copy | at most 3% per rail | 1.45% on VDD (copy 4), 1.25% on VSS (copy 7), estimate | 1.60% on VDD (copy 4), 1.34% on VSS (copy 7), estimate | 1.14% on VDD (copy 7), 0.90% on VSS (copy 4), estimate | per-copy drop check |
| Cells | bank 22,000 (24,000 in 2.1), top 15,000 | top 10,695 function cells (16,120 in 1.3, whose top kept 1.0's crosstalk buffers), 169,711 in all | top 10,552 function cells (10,512 in 1.5), 163,488 in all by the reach check's count | top 11,410 function cells, 208,314 in all | spare reach check |
| SLVT share | at most 32% | bank 0.7%, top 0.1%, 0.6% in all | bank 2.8%, top 0.3%, 2.7% in all | bank 0.4%, top 0.1%, 0.4% in all | SLVT check |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 in control | top 99.7% and 95.9%; bank 90% and 95%, top 96.7% and 85%, as in 1.3 | top 99.7% and 95.9%; bank 90% and 95%, top 96.7% and 85%, as in 1.5 | 100% and 100%; bank 96.7% and 100%, top 100% and 85% (the three survivors are 2.0's 92, 93 and 101, proved equal on their units) | sign-off `coverage`, `mutants`, `make 3way-survivors` |
| Memory BIST on the netlists | March C- through the TAP, faults at their file | pass, with the faults of 1.1 | pass at 800 ps, with the faults of 1.1 | pass, faults in files 1, 2, 4, 5, 8 and 9 | BIST netlist check |
| Sign-off verdict | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels (29 and 30 checks) | SIGNOFF PASS at both levels (29 and 30 checks) | SIGNOFF PASS at both levels (29 and 30 checks) | sign-off |

### Release 2.0, the three-way derivative

The figures of 2.0 come from its release run, one `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of dda4527 with an empty build
folder (`runs/signoff_release_2.0.rst`, `runs/3way_closure.rst`). The update
loop's figures come from `make 3way-loop` on the same bank layout
(`runs/3way.rst`, ee009dc), whose final DEF the release run rebuilt
unchanged. Figures through the register files are estimates.

| Target | Specification | Release 2.0 | Record |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.8 ps, 27 ps uncertainty | bank +41.8 ps (the way choice's rivals), top +149.1 ps, flat +41.8 ps | sign-off `slack`, `make 3way-checks` (flat timing) |
| Hold at FF, 8 ps uncertainty | no violation | bank +3.8 ps, top +4.4 ps, flat +3.8 ps; descriptor inputs +6.4 ps alone, +6.1 ps flat | sign-off `slack`, `make 3way-checks`, `make 3way-port-timing` |
| Fabric clock, TCK, scan shift, BIST modes | 500 MHz, 50 MHz, 100 MHz, core clock | every mode met at SS, TT and FF (bank 54, top 60 slack items), and flat at SS and FF | sign-off `slack` |
| Port budgets | 400 ps in, 355 ps out, AHB 1.0 ns | met; top alone and flat per port group in `doc/integration.rst` | sign-off `sdc`, `slack`, `make 3way-port-timing` |
| Update loop | one 12-bit compare | loop +113.2 ps (/24), +124.9 ps (/16), rivals +28.0 and +34.6 ps on the routed bank | `make 3way-loop` |
| Latency, throughput | at most 15 cycles, one descriptor a cycle | 14 cycles, 1.0 verdicts per cycle | sign-off `goals` |
| Capacity, way choice | 768 /24, 384 /16, 32 /8 entries a bank; lowest invalid way, else lowest sum, lowest way on a tie | met; the three-way cases pass, and fail on revision 2; the choice proved against a two-compare form | bench `revision` run, `make 3way-bench-before`, `make 3way-choice-equiv` |
| Identifiers | the derivative's own | `ID` 0x52504533, IDCODE 0x15253001 | bench `revision` and `tap` runs |
| Memory BIST | ten files a bank, fault reported at its file | pass on the netlists, faults in files 1, 2, 4, 5, 8 and 9 | `make 3way-checks` (BIST netlist) |
| Outlines | top twice as wide as tall, channels at most 10 um, bank at 53% | bank 119.988 x 103.68 um (12,440 um2) at 52.8% (53.4% with spares); top 538.434 x 269.190 um (144,941 um2, aspect 2.0002), spine 9.99 um, gaps 5.96 to 6.01 um; die areas within their goals | sign-off `goals`, `make 3way-checks` (outline) |
| Return merge registers | within 10 um of the spine's east end | all 126 within 9.95 um | `make 3way-checks` (outline) |
| SLVT share | at most 32% | bank 0.4%, top 0.2%, 0.4% in all | `make 3way-checks` (SLVT) |
| Static IR drop at 1.25 x peak | at most 3% per rail, worst of eight copies | 1.14% on VDD (copy 7), 0.90% on VSS (copy 4), estimate | `make 3way-checks` (per-copy drop) |
| IR share of each level | bank 0.6%, top 1.8% at peak | bank 0.256% at 47.89 mW, top 1.661% at 387.66 mW | sign-off `ir`, `power` |
| Cells | estimate 24,000 a bank, 15,000 at the top | function cells: bank 24,613 and 10 files, top 11,001, 207,905 in all | `make 3way-accounting` |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100% and 100% at both levels; bank 96.7% and 100%, top 100% and 80%; the five survivors proved equal on their units | sign-off `coverage`, `mutants`, `make 3way-survivors` |
| Equivalence | routed netlist equal to the RTL | sign-off `equiv` and `rtl` pass; the routed bank proved whole by the equivalence checker | sign-off, `make 3way-bank-equiv-final` |
| Spare reach | the derivative's own reach | bank 21.6 um of 31.9 um, top 56.2 um of 57.4 um | `make 3way-checks` (reach) |
| Register-file clock lead | 20 to 85 ps at SS, 10 to 45 ps at FF | 43.8 to 58.1 ps at SS, 10.3 to 26.3 ps at FF | `make 3way-file-clock` |
| Coupling | not a limit | 45 of 376 nets over a share of 0.45, listed for the carrier | `make 3way-coupling` |
| Sign-off verdict | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, release bars | sign-off, `--release` |

## Open and not checked

- Releases 1.6 and 2.1 were signed off by runs in one checkout with
  `--record`, which write the main figures instead of comparing them, and
  not by a release run from a fresh clone with `--release`.
- IDCODE and `ID` are the same on a mended part and on its release, so
  software and test tell them apart only by the release. A tester of 1.0 to
  2.0 keeps `tck` running after it writes the run bit and waits 3 `tck`
  cycles after `rst_n` before it reads `MBIST_STATUS`.
- The crossing of the fail bits into `tck` rests on `clk` running from a
  run's request to the status read: a request lowers done within five core
  cycles of the falling `tck` edge. A stopped core clock is not simulated.
- The top of 1.6 at 1.125 GHz is laid out by the flow of 2.0 and no longer
  carries the crosstalk buffers of 1.0 to 1.3, so its noise is not analysed,
  as for 1.5 and 2.0. It has new spare groups; 1.3's change tables and
  masks do not apply to it.
- Each new TAP test runs at one seed and two alignments of `rst_n` against
  `tck` (1 ns after the edges into Select-DR and Capture-DR). The
  derivative's twelve bench runs take about 57 s in Verilator, against the
  sign-off command's advice of 40 s (48 s of its own simulation in the top
  run).
- The BIST netlist bench counts the cycles to `bist_start` from the end of
  the scan that writes the run bit. The mended run bit takes effect half a
  `tck` period earlier, so the bench prints -6 core cycles for 2.1; the
  figure is a note, not a check.
- Release 2.0, like 1.5, does not buffer nets against crosstalk, and noise
  is not analysed. The coupling share of its long, spine and reset nets is
  measured on the extraction and 45 nets over 0.45 are listed for the
  carrier, with a first-order noise estimate of up to 0.32 VDD that no
  circuit simulation confirms; delay change by crosstalk is not analysed.
- Flat timing reads each bank copy's extraction after the top's, so a net
  that crosses a bank's edge carries the bank's share of its wire alone
  (on the clock net into bank 3, 9.2 ps later at FF than with the top's
  share). The derivative's flat timing and timing reports read the
  constraints after the parasitics, as sign-off does; those of 1.0 to 1.5
  keep the order they were judged by, which picks the port reference
  before the wires are known.
- The survivor proofs of 2.0 hold on the units that carry the mutants; what
  takes them to the ports is partly read off the RTL. Mutant 110 is proved
  with the fail bits compared while `done` is 1, and a TAP capture within
  two or three `tck` periods of a short core reset after a finished BIST is
  not covered. The way choice proof leaves out sets in which two ways hit,
  which the tag write rule excludes without a proof.
- The self-test of `make 3way-bank-equiv-final` turns the XOR that drives
  `u_level24.fetch_failed[0]` into an XNOR, so it must be retargeted if a
  new bank layout drives that register otherwise. The port timing report
  hands the timer the macros' names for sign-off's clock arrival helper,
  which finds them in a database that the timer alone does not have.
- The top of 2.0 reads +4.4 ps of hold at FF in sign-off, where its ECO
  stage repaired to 8 ps on the router's extraction; its returns are
  reported on the top before its spares and decap.
- Release 1.5 turns off the router's buffering of nets against crosstalk,
  which no limit asks for and sign-off does not judge, so noise on the
  resets and on the long nets over the banks is not analysed at all.
- Sign-off may take a lockup latch as the reference register of
  `at_mean_arrival`, where the router's copy of the helper takes
  edge-triggered registers only; on 1.5's top the two picks differ by 5 ps
  at FF. The top's routed ECO therefore repairs hold to 8 ps, and sign-off
  reads +5.6 ps.
- The bank's hold cells of 1.5 end at scan inputs (609) and register
  inputs (375). The scan chains are those of 1.4, whose neighbours are up
  to 20 ps apart in clock arrival at FF, so the shift paths keep their
  cells.
- In 1.4 the top's descriptor inputs kept +7.4 ps behind 10 to 11 hold
  cells, and its bank's utilization (54.2%) was reported against 53%
  without being judged; 1.5 keeps +178.0 ps behind 2 to 5 cells and a bank
  at 52.9%, held to 52% to 54%.
- The grade's BIST netlist simulation runs a copy of the BIST bench whose
  one clock line is set to 800 ps; the bench itself is unchanged. The
  testbench's other runs keep its own 888.8 ps clock, since they are
  simulated without delays, and the workload that gives the grade's power
  runs at 800 ps (`+period_ns=0.8`).
- Timing, power and drop figures through the register files rest on the
  kit's typical-only views and the specification's power, and are estimates.
- The kit has no antenna rules and no LVS deck, so antennas were not checked
  and LVS traced metal and vias to the cell pins without extracting devices.
  DRC ran on the windows that the sign-off command samples (36 of 100 at the
  bank, 207 of 1,035 at the top).
- The per-copy drop check gives the top's drop as one value per bank copy, so
  its spread across a copy's footprint is not resolved.
- The checkerboard pass finds couplings between neighbouring bits in logical
  order. Bits two apart hold equal values in every background, and the
  macros' physical column order is not known.
- The configuration model's counterexample traces are replayed by the
  testbench's `config` run. Those that stop `hclk` during a core reset, or
  hold `rst_n` for 8 edges, are replayed in the nearest order that the
  specification allows (`hclk` running, `rst_n` for 16 edges), so the stop
  itself is not simulated.
- The top's frozen check of release 1.1 starts from the released DEF loaded
  into a database, because that ECO's top DEF is the same file byte for
  byte, which the sign-off command does not take as a start.
- The spare reach rests on an x1 drive. A fix that taps the sum output of a
  full adder (21.9 kohm at SS) reaches 8.9 um in the bank and 25.2 um at the
  top, and 151 of the bank's 440 full adders and 10 of the top's 209 stand
  further than that from a spare.
- The groups hold no clock gate, latch or delay cell, so a fix that needs
  one needs new base layers.
- The router of the 1.2 ECO moved released wires beside the tie wires (132
  nets in the bank, 106 at the top), a jog on one clock leaf net among them.
  The frozen check compares the clock tree's cells, places and sinks, not its
  wires, and setup at SS moved by 0.1 ps.
- The decap capacitance and leakage are estimates from the kit's transistor
  netlists, and dynamic drop is not analysed.
- Revision 2 took the OR2 of group 16 and the AND2 of group 14 at the top,
  so the farthest function cell there now stands 66.6 um from a free OR2 and
  67.9 um from a free AND2, beyond the plan's reach of 64.1 um.
- The sign-off command's mutant draw on the revision 2 RTL did not touch the
  changed lines. Eight mutants of those lines, run by hand on
  `+test=revision`, were all caught. The command takes at most 12 bench runs,
  so the 1.3 list runs the spacing test with one seed instead of two.
- The revision test takes its expected identifiers from the testbench's
  package, which the same patch changes, and shows a score through the
  verdict, which rounds it: a severity of 1 on an empty entry gives the same
  verdict in both revisions, and the rounding is proven by the steps after it.
- The stage delays of the change tables are estimates from Liberty and the
  flow's mean wire RC. The slack through each rewired pin comes from the
  timing reports.
- The locked limits give `tck` a setup uncertainty of 0, and the constraints
  use 100 ps, which is tighter.
- `doc/integration.rst` lists the rest, with the reasons.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off
command's lock, design and bench checks of release 1.6 and of release 2.1
with 2.1's coverage and mutants, the two new TAP tests on the released RTL
(where they must fail), the proofs of the derivative's way choice and
mutant survivors, and the flows of the derivative's bank and of 1.5's bank
through global placement with their equivalence, early and floorplan
checks (the derivative's floorplan check also seen to fail on a two-way
row). It passed in 33.2 minutes at commit abc23d4 with the machine to
itself, over the 20 minutes it aims at: the two testbench builds take about
6 minutes each, and 2.1's twelve runs take 56 s, which its mutants repeat.
The released RTL's coverage and mutants, which the lock holds unchanged,
run with `make function` and in every sign-off.

| Command | What it does |
|---|---|
| `make` | release 1.0: both levels from RTL to GDS, with the bank's LEF and Liberty views |
| `make eco-bank eco-top-gds` | release 1.1: the 1.0 layouts, then the ECO on the bank's routed database and the top's GDS with the ECO bank |
| `make spare-bank spare-top` | release 1.2: the 1.1 layouts, then the spare groups and decap on both levels and the top's GDS with the 1.2 bank |
| `make rev2-bank rev2-top` | release 1.3: the 1.2 layouts, then revision 2 by metal on both levels and the top's GDS with the 1.3 bank |
| `make grade` | release 1.4: the 1.25 GHz grade from synthesis in `build/grade/`, bank, then top, each with its spare groups and decap |
| `make recovery` | release 1.5: the grade's syntheses laid out again in `build/recovery/`, bank, then top, each with its spare groups and decap |
| `make signoff` | release 2.1: the mended sources and top, the sign-off command on the bank and then the top, the project's checks, timing reports, score returns, port timing and coupling on their outputs |
| `make signoff-1.6` | release 1.6: the same for revision 2 at 1.125 GHz and then for the 1.25 GHz grade |
| `make tap`, `make tap-src`, `make tap-3way-src` | the three mended tops with their spare groups and decap in `build/tap/`, and the mended sources of revision 2 and of the derivative |
| `make tap-bench-before` | the two TAP tests on the released RTL of revision 2 and of the derivative, where they must fail on their own checks and nothing else |
| `make tap-rev2-checks`, `make tap-grade-checks`, `make tap-3way-checks` | the project's checks on each mended part's sign-off outputs, with the spare reach |
| `make signoff-3way` | release 2.0 from an empty build folder: the derivative's sources and layouts, the sign-off command on its bank and then its top, and every project check on their outputs; 98 min of wall time and 8.5 CPU-hours in its release run |
| `make signoff-1.5` | release 1.5 from an empty build folder: the grade's syntheses, 1.5's layouts, the sign-off command on 1.5's bank and then its top, the project's checks, the spare reach, the register-file clock lead, the cell accounting against 1.4 and the timing reports on their outputs; 65 min of wall time in its release run |
| `make signoff-1.4`, `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for an earlier release on its own layouts |
| `make handoff` | 2.1's views in `build/handoff-2.1/`, and `make handoff-1.6`, `make handoff-1.6-grade` those of 1.6, each as for 2.0 |
| `make 3way-handoff` | 2.0's views: GDS, DEF, LEF, Liberty per corner (the top's for `func` and `bist` and for `shift`, each corner written by a run of its own and checked against the others), netlist, SPEF per corner, SDC per mode, pin, scan chain and spare-cell lists of both levels in `build/handoff/`, each read back; `make handoff-1.5` (in `build/handoff-1.5/`), `make handoff-1.4` (in `build/handoff-1.4/`), `make handoff-1.3` (with the mask lists), `make handoff-1.2`, `make handoff-1.1` and `make handoff-1.0` write those of the earlier releases |
| `make recovery-checks` | 1.5's checks below, and the spare reach, the register-file clock lead (`make recovery-file-clock`) and the cell accounting by stage and purpose against 1.4 (`make recovery-accounting`) |
| `make grade-checks`, `make checks`, `make eco-checks`, `make spare-checks`, `make rev2-checks` | scan shift through every chain, four-state reset, flat timing, SLVT share, outline, per-copy drop, memory BIST on the final netlists of the grade, 1.0, 1.1, 1.2 or 1.3, from 1.2 on the spare reach, and for 1.3 the mask list against 1.2 |
| `make recovery-spare-plan` | the spare reach at 800 ps from 1.5's routed layouts before the spares go in, from which 1.5's spare pitches follow |
| `make grade-plan-timing`, `make grade-path-classes`, `make grade-spare-plan` | the 1.3 sign-off netlists timed at 800 ps by path class, the same classes on the grade's sign-off netlists with every setup endpoint under 40 ps, and the spare reach at 800 ps from the grade's layouts |
| `make rev2-table`, `make rev2-bench-before`, `make rev2-wires` | the change tables of revision 2 from the 1.2 netlists, the revision test on revision 1 (which must fail), and the wire of the changed nets |
| `make spare-plan`, `make spare-cells` | the plan's reach from timing both levels of 1.1, and the spare cells' leakage with the decap's capacitance and leakage per level |
| `make eco-bist-before` | the intra-word coupling fault on the 1.0 netlists, which the 1.0 BIST does not find |
| `make recovery-timing-reports`, `make grade-timing-reports`, `make timing-reports`, `make eco-timing-reports`, `make spare-timing-reports`, `make rev2-timing-reports` | setup, hold, clock and limit reports of both levels in every mode at SS and FF; for 1.3 with the slack through every rewired pin, and `make rev2-timing-before` the same pins on 1.2 |
| `make model` | the Murphi models of the bank pipeline, the three-way pipeline and the configuration crossing (outside CI) |
| `make 3way` | the three-way derivative in `build/3way/`: its sources (`make 3way-src`), bank, then top, each with its spare groups and decap |
| `make 3way-checks` | the derivative's checks: scan shift, four-state reset, flat timing, SLVT share, outline, per-copy drop, BIST netlist with faults in the third way's files, spare reach, register-file clock lead and the cell accounting |
| `make 3way-returns`, `make 3way-port-timing`, `make 3way-coupling` | the returns' setup and hold at the merge registers; setup and hold of each port group at SS and FF in every mode, top alone against flat, with the reference and mean clock arrival behind each difference; the coupling share, driver slew and noise estimate of the top's long, spine and reset nets, with those over 0.45 listed |
| `make 3way-bank-equiv-final`, `make 3way-choice-equiv`, `make 3way-survivors` | the routed bank proved equal to its RTL by the equivalence checker; the way choice proved against a two-compare reference; the mutant survivors proved equal to the design on their units; each with a case that must fail |
| `make 3way-bench-before`, `make 3way-loop`, `make 3way-spare-plan`, `make 3way-sources`, `make 3way-timing-reports` | the three-way cases on revision 2 (which must fail), the way choice's loop and rival paths on the placed and routed bank, the spare reach from the derivative's layouts, the top's supply sources from its bumps, and its timing reports |

The 1.1 ECO's patches, its make include and the script that writes the
design descriptions of the patched copy are in `eco/`, its layout stages in
`flow/eco/` and `flow/eco_bank.mk`, and its sign-off configurations in
`signoff/rpe_bank_eco.toml` and `signoff/rpe_top_eco.toml`. The stages of
release 1.2 are in `flow/spare/` and `flow/spare.mk`, and its
configurations in `signoff/rpe_bank_spare.toml` and
`signoff/rpe_top_spare.toml`. Revision 2's patches, its reviewed change
tables and its make include are in `eco/rev2/` and `eco/rev2.mk`, the stages
of release 1.3 in `flow/rev2/` and `flow/rev2.mk`, and its configurations in
`signoff/rpe_bank_rev2.toml` and `signoff/rpe_top_rev2.toml`. The grade's
make include is `flow/grade.mk`, which runs the 1.0 and 1.2 rules with the
core period in `RPE_CORE_PERIOD`, and its configurations are
`signoff/rpe_bank_1250mhz.toml` and `signoff/rpe_top_1250mhz.toml`, each with
its locked limits and a modes file that gives the constraints the period.
Release 1.5's make include is `flow/recovery.mk`, which runs the same rules
with its layout settings and the hook file `tools/recovery_hooks.tcl`, and
its configurations are `signoff/rpe_bank_1250mhz_recovery.toml` and
`signoff/rpe_top_1250mhz_recovery.toml`, with the grade's locked limits and
a power goal each. The TAP mend of 1.6 and 2.1 is in `eco/tap/` (patches
on revision 2, and on the derivative in `eco/tap/3way/`) with
`eco/tap.mk`, its layouts in `flow/tap.mk`, and its configurations are
`signoff/rpe_{bank,top}_rev2_tap.toml`, `signoff/rpe_{bank,top}_1250mhz_tap.toml`
and `signoff/rpe_{bank,top}_3way_tap.toml`, each with its release's locked
limits and a frozen table.

The project needs the installed `signoff` command, which is its sign-off, and
the tools that `tools/README.rst` lists with their versions and steps, with
OpenROAD, OpenSTA, Verilator, KLayout, ngspice, `patch` and the ASAP7 platform
and kit of the installed flow (`FLOW_HOME`, `PDK_ROOT`). `make model` needs
Debian's `rumur`. `build/` may be a link to a cache folder.

## RTL freeze

The RTL is frozen as of commit 5473a02 and the outlines as of d06ab87; `rtl/`
has not changed since. Release 1.1 changes the RTL only through
`eco/rtl-checkerboard.patch`, which releases 1.2 and 1.3 keep, and release
1.3 through `eco/rev2/rtl-revision2.patch` after it, and release 1.4
synthesizes that patched copy again at 800 ps, whose netlists release 1.5
lays out again. The bank outline is
95.58 x 95.58 um (9,135.5 um2), set by 53% utilization of its placed area; the
top is 440.586 x 220.320 um (97,070 um2), twice as wide as tall, with a 9.99 um
spine and 6.0 um gaps. After the freeze, an RTL change needs a reason from a
report, a review or a failing test.

The three-way derivative's RTL is frozen as the patch `eco/3way/rtl-3way.patch`
on revision 2, as of commit 7bd4726, and its outlines as of 9eb6a21: the
bank 119.988 x 103.68 um (12,440.4 um2), the top 538.434 x 269.190 um
(144,941.0 um2), with 20.250 um west and east strips and a 51.840 um south
strip (`doc/plan.rst` "Three-way derivative"). Both die areas are goals in
the derivative's locked limits.

Releases 1.6 and 2.1 change the RTL only through `eco/tap/rtl-tap.patch`
on revision 2 and `eco/tap/3way/rtl-tap.patch` on the derivative, in the
TAP, the BIST sequencer and the control strip that joins them; the outlines
are those of their releases.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
- `doc/integration.rst`: hand-off views, supply, clocks, start-up and test
- `doc/design_review.rst`: the findings of the design reviews and what covers them
- `runs/index.rst`: the table of runs and their records
