# Brookings-RPE

Brookings-RPE is the prefix reputation engine of a carrier DDoS mitigation ASIC,
one per 400G pipeline. Every core cycle it takes a 64-bit descriptor, looks up
the /24, /16 and /8 prefixes of its source address, decays and updates their
four class scores, and fourteen cycles later returns a 32-bit verdict with one
of eight policing classes. It is built on ASAP7 at 1.125 GHz as a top,
`rpe_top`, with eight copies of one hardened bank partition, `rpe_bank`, each
holding its share of the three tables in seven register files.

![Routed rpe_top with its eight banks](runs/rpe_top/layout.png)

**Release 1.0.** Both levels are signed off. One `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of af8e157 with an empty build
folder rebuilt both levels from RTL to GDS, gave SIGNOFF PASS for `rpe_bank`
and `rpe_top` with the sign-off command's release bars, and every one of the
project's own checks passed (`runs/signoff_clean.rst`). `signoff/pending` is
empty. The release holds the RTL and testbench, the constraints per mode, the
flow scripts of both levels, the sign-off configuration, the documents and the
run records. `make handoff` builds from them the views that chip integration
takes.

## Targets and results

Every figure comes from the release run, one `make signoff SIGNOFF_FLAGS=--release`
from a fresh clone of af8e157 with an empty build folder
(`runs/signoff_clean.rst`), unless the last column names another record.
Figures that rest on the register files' typical-only views are estimates.

| Target | Specification | Result | Record |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 888.8 ps, 27 ps uncertainty | bank +39.7 ps, top +97.6 ps, flat +39.7 ps | sign-off `slack`, `make check-flat-timing` |
| Hold at FF, 8 ps uncertainty | no violation | bank +5.4 ps, top +4.4 ps, flat +5.4 ps | sign-off `slack`, `make check-flat-timing` |
| Fabric clock, TCK, scan shift, BIST modes | 500 MHz, 50 MHz, 100 MHz, core clock | every mode met at SS, TT and FF (bank 54, top 60 slack items), and flat at SS and FF | sign-off `slack`, `runs/rpe_top/flat_timing.rst` |
| Port budgets | 400 ps in, 355 ps out, AHB 1.0 ns | met | sign-off `sdc`, `slack` |
| Latency | at most 15 cycles, fixed | 14 cycles | bench workload run |
| Throughput | one descriptor a cycle, no stall | 1.0 verdicts per cycle | bench workload run |
| Top outline | twice as wide as tall | 440.586 x 220.320 um (aspect 1.9998) | `make check-outline` |
| Channels | at most 10 um | spine 9.99 um, gaps 5.99 um | `make check-outline` |
| Bank utilization | 53% | 53.2% of the routed bank's core | `make check-outline` |
| Layers | bank M1 to M6, top to M7, M8 and M9 power | met | sign-off `routing` |
| SLVT share | at most 32% | bank 0.7%, top 2.1%, 0.8% in all | `make check-slvt` |
| Static IR drop at 1.25 x peak | at most 3% per rail, worst of eight copies | 1.45% on VDD (copy 4), 1.24% on VSS (copy 7), estimate | `make check-drop`, `runs/rpe_top/instance_drop.rst` |
| IR share of each level, sign-off | bank 0.8%, top 1.6% | bank 0.23% at 34.2 mW, top 1.49% at 279.0 mW | sign-off `ir` |
| Cells | bank 22,000, top 15,000, 191,000 placed in all | bank 19,537, top 16,120, 172,416 in all | sign-off `size` |
| Coverage | 90% of lines and branches | met at both levels | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | bank 90% and 90%, top 96.7% and 85% | sign-off `mutants` |
| Scan shift, four-state reset | every chain shifts, no control output unknown | pass at both levels | `make check-scan`, `make check-reset` |
| Memory BIST on the netlists | March C- through the TAP | pass, stuck-at and coupling faults found at their macro | `make bist-netlist`, `runs/rpe_top/bist_netlist.rst` |
| Sign-off verdict | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, release bars | sign-off, `--release` |

## Open and not checked

- Timing, power and drop figures through the register files rest on the
  kit's typical-only views and the specification's power, and are estimates.
- The kit has no antenna rules and no LVS deck, so antennas were not checked
  and LVS traced metal and vias to the cell pins without extracting devices.
  DRC ran on the windows that the sign-off command samples (36 of 100 at the
  bank, 207 of 1,035 at the top).
- The per-copy drop check gives the top's drop as one value per bank copy, so
  its spread across a copy's footprint is not resolved.
- The top's Liberty views describe the `func` and `bist` modes only.
- The configuration model's counterexample traces (`tests/cases/config_*.txt`)
  are replayed by the testbench's `config` run. Those that stop `hclk` during a
  core reset, or hold `rst_n` for 8 edges, are replayed in the nearest order
  that the specification allows (`hclk` running, `rst_n` for 16 edges), so the
  stop itself is not simulated.
- The locked limits give `tck` a setup uncertainty of 0, and the constraints
  use 100 ps, which is tighter.
- `doc/integration.rst` lists the rest, with the reasons.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off command's
lock, design, bench, coverage and mutant checks, the bank's flow through global
placement with its equivalence and early checks and its floorplan and scan
check, and the top's early and outline checks. It takes about 12 minutes.

| Command | What it does |
|---|---|
| `make` | both levels from RTL to GDS, with the bank's LEF and Liberty views |
| `make handoff` | GDS, DEF, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, pin and scan chain lists of both levels in `build/handoff/`, each read back |
| `make signoff` | the sign-off command on the bank, then on the top, then the project's checks and the timing reports, about an hour from an empty build folder |
| `make checks` | scan shift through every chain, four-state reset, flat timing, SLVT share, outline, per-copy drop, memory BIST on the final netlists |
| `make timing-reports` | setup, hold, clock and limit reports of both levels in every mode at SS and FF, in `build/reports/` |
| `make model` | the Murphi models of the bank pipeline and the configuration crossing (outside CI) |

The project needs the installed `signoff` command, which is its sign-off, and
the tools that `tools/README.rst` lists with their versions and steps, with
OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform of the installed
flow (`FLOW_HOME`). `make model` needs Debian's `rumur`. `build/` may be a link
to a cache folder.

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
