# Brookings-RPE

Brookings-RPE is the prefix reputation engine of a carrier DDoS mitigation ASIC,
one per 400G pipeline. Every core cycle it takes a 64-bit descriptor, looks up
the /24, /16 and /8 prefixes of its source address, decays and updates their
four class scores, and fourteen cycles later returns a 32-bit verdict with one
of eight policing classes. It is built on ASAP7 at 1.125 GHz as a top,
`rpe_top`, with eight copies of one hardened bank partition, `rpe_bank`, each
holding its share of the three tables in seven register files.

![Routed rpe_top with its eight banks](runs/rpe_top/layout.png)

The design is **not signed off**: `rpe_bank` is, `rpe_top` is not. Both levels
are routed to GDS. The bank's last whole run gave SIGNOFF PASS. The top's last
whole run (c6e7d60) passed 27 checks, every layout, deck, timing, logic and
function check but the mutant check; with the tests widened since, the top's
mutant check passes on its own (96.7% over all modules, 85% in control logic),
but the top has not been run whole again, and its `levels` check still rests on
an earlier failing bank run. The open item is in `signoff/pending`; the run
records are in `runs/`.

## Targets and results

Figures come from the runs named in the last column (commit, then run). Drop
figures rest on the register files' typical-only views and their stated power,
and are estimates.

| Target | Specification | Result | Commit and run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.8 ps, 27 ps uncertainty | bank +39.7 ps, top +97.6 ps | bank: 5473a02, whole sign-off; top: c6e7d60, whole sign-off |
| Hold at FF, 8 ps uncertainty | no violation | bank +5.4 ps, top +4.4 ps | same runs |
| Fabric clock, TCK, scan shift, BIST modes | 500 MHz, 50 MHz, 100 MHz, core clock | all 60 slack items pass (func, bist, shift at SS and FF) | top c6e7d60 whole sign-off |
| Port budgets | 400 ps in, 355 ps out, AHB 1.0 ns | sdc and slack pass | top c6e7d60 whole sign-off |
| Latency | at most 15 cycles, fixed | 14 cycles | bench workload run, c6e7d60 |
| Throughput | one descriptor a cycle, no stall | 1.0 verdicts per cycle | bench workload run, c6e7d60 |
| Top outline | twice as wide as tall | 440.586 x 220.320 um (2.000) | `make top-check`, c6e7d60 CI run |
| Channels | at most 10 um | spine 9.99 um, gaps 6.0 um | `make top-check`, c6e7d60 CI run |
| Bank utilization | 53% | 53.2% (cells, taps and macros over the whole core) | `runs/rpe_bank/outline.rst`, d06ab87 |
| Layers | bank M1 to M6, top to M7, M8 and M9 power | routing checks pass at both levels | whole sign-off runs |
| SLVT share | at most 32% | bank 1.5%, top 1.8% | `make check-slvt` on the flow's netlists, 0fcc912 |
| Static IR drop at 1.25 x peak | at most 3% per rail, worst of eight copies | 2.40% worst copy (bank 4, VDD), estimate | `runs/rpe_top/ir_mesh.rst`, 4bbf3d5 |
| IR share of the bank | 0.8% at peak | 0.23% on the flooded copy's workload power | bank: ab5d5d0, whole sign-off |
| IR share of the top | 1.6% at peak | 1.23% on the workload's power (sign-off); 1.43% worst copy at planned peak, estimate | top: c6e7d60, whole sign-off; 4bbf3d5, `runs/rpe_top/ir_mesh.rst` |
| Cells | bank 22,000, top 15,000, 191,000 placed in all | bank 19,537 placed (16,129 synthesized), top 16,120 placed, 172,416 in all | bank: 5473a02, top: c6e7d60, whole sign-off runs |
| Coverage | 90% of lines and branches | pass at both levels | whole sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | bank 90% and 90%; top 96.7% and 85% | bank: ab5d5d0, whole sign-off; top: 8afc238, mutant check in a fresh clone |
| Sign-off verdict | SIGNOFF PASS at both levels | bank PASS; top not signed off (levels open, no whole run since) | bank: ab5d5d0; top: c6e7d60 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off command's
lock, design, bench, coverage and mutant checks, the bank's flow through global
placement with its equivalence and early checks and its floorplan and scan
check, and the top's early and outline checks. It takes about 23 minutes.

| Command | What it does |
|---|---|
| `make` | both levels from RTL to GDS, with the bank's LEF and Liberty views |
| `make handoff` | collects GDS, netlists, SPEF, LEF, Liberty and SDC in `build/handoff/` |
| `make signoff` | the sign-off command on the bank, then on the top, then the project's own checks |
| `make checks` | scan shift through every chain, four-state reset, flat timing, SLVT share |
| `make model` | the Murphi models of the bank pipeline and the configuration crossing (outside CI) |

The project needs the installed `signoff` command, which is its sign-off, and
the tools that `tools/README.rst` lists with their versions and steps, with
OpenROAD, Verilator, KLayout and the ASAP7 platform of the installed flow
(`FLOW_HOME`). `make model` needs Debian's `rumur`. `build/` may be a link to a
cache folder.

## RTL freeze

The RTL is frozen as of commit 5473a02 and the outlines as of d06ab87. The bank outline is
95.58 x 95.58 um (9,135.5 um2), set by 53% utilization of its placed area; the
top is 440.586 x 220.320 um (97,070 um2), twice as wide as tall, with a 9.99 um
spine and 6.0 um gaps. After the freeze, an RTL change needs a reason from a
report, a review or a failing test.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers, and the outcome wherever requests meet
- `doc/integration.rst`: hand-off views, supply, clocks, start-up and test
- `doc/design_review.rst`: the findings of the design reviews and what covers them
- `runs/index.rst`: the table of runs and their records
