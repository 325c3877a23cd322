Timing reports in every mode
============================

The timing reports time each level of the engine from the final netlists and
parasitics of the sign-off runs, in each of the three modes (``func``,
``bist``, ``shift``) at the slow and fast corners. ``rpe_bank`` is timed alone
with ``constraints/rpe_bank.sdc``. ``rpe_top`` is timed flat with
``constraints/rpe_top.sdc``: the top's netlist is linked with eight copies of
the bank's netlist, the top's SPEF is read first, and the bank's SPEF is read
once under each copy's instance path. The constraints pick the mode from
``SIGNOFF_MODE``, and clocks are propagated with the 5% early and late derates
of the constraints.

The committed excerpts are ``runs/timing/summary.txt`` (one row per level,
mode and corner), ``runs/timing/rpe_bank.txt`` and ``runs/timing/rpe_top.txt``
(the worst paths of each clock pair and path group). The full reports are
written under ``build/reports/LEVEL/MODE_CORNER/``.

Inputs
------

The excerpts come from the release run (``runs/signoff_clean.rst``), in which
``make signoff`` wrote the reports from the final netlists and parasitics of
its own sign-off runs at commit af8e157. Those runs judged
``build/rpe_bank/final.def`` (a673b9bea8faa1ab) and ``build/rpe_top/final.def``
(cc4c0dfd73399853).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File read
     - sha256, first 16 digits
   * - ``build/signoff/rpe_bank/layout/final.v``
     - e00e5df9b62aa722
   * - ``build/signoff/rpe_bank/parasitics/SS.spef`` and ``FF.spef``
     - 8bc796376da431d1
   * - ``build/signoff/rpe_top/layout/final.v``
     - a722cdb5026189a3
   * - ``build/signoff/rpe_top/parasitics/SS.spef`` and ``FF.spef``
     - df4f43864bcccbce
   * - ``build/rpe_bank/views/fakeregfile_128x64.lib``
     - 2e9f0b44c725e1bd
   * - ``build/rpe_bank/views/fakeregfile_32x46.lib``
     - a89f14f62f11743c
   * - ``constraints/rpe_bank.sdc``
     - 5838c94dd0c089a4
   * - ``constraints/rpe_top.sdc``
     - 609d7470bce1bee3

An earlier run of the same target on a copy of the previous sign-off runs'
outputs, which judged the same two DEF files, gave the same figures.

The constraints are those that both sign-off runs read. ASAP7 has
one extraction rule set, so the SS and FF parasitics are the same file and the
corners differ in their cell libraries alone.

Run
---

The reports were written by ``make signoff``, which ends with
``make timing-reports``, and the excerpts by ``make timing-excerpts``.

The twelve jobs run three at a time in OpenSTA, on one thread each. A bank job
takes about 20 s and a flat top job about 150 s, and the whole target about
6 minutes. The target fails on a missing input, on a loaded net without
parasitics, on a parasitic line that matches nothing in the netlists, and on a
job that ends without every result. With 200 nets cut from the bank's SPEF
every bank job failed with "200 loaded drivers without parasitics".

The register files have a typical view alone. Their own delays are derated by
10% early and late at both corners, as the bank's constraints do, so every
figure on a path through a register file is an estimate. The kit's clock gate
gives its falling arc a condition on ``ENA`` and ``SE``, which drops the arc in
``shift`` mode, so the gate is read from a copy of the library without that
condition, as flat timing does.

Results
-------

Times are in ps. Latency and skew are taken at the ``clk`` register clock
pins, midway between early and late arrival. Port skew is the same spread over
the bank's port registers (behind ``req_*``, ``bist_start``, ``rsp_*`` and
``bist_*``), of all eight copies in the top.
Neither the constraints nor the libraries set a fanout limit.

.. list-table::
   :header-rows: 1
   :widths: 10 8 7 9 9 9 9 10 10 9 9

   * - Level
     - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Slew and cap violations
     - Latency
     - Skew
     - Port skew
   * - bank
     - func, bist
     - SS
     - +39.7
     - 0
     - +20.2
     - 0
     - 0, 0
     - 195.7 to 240.1
     - 44.4
     - 27.1
   * - bank
     - func, bist
     - FF
     - +234.8
     - 0
     - +5.4
     - 0
     - 0, 0
     - 108.6 to 134.0
     - 25.4
     - 16.2
   * - bank
     - shift
     - SS
     - +3794.6
     - 0
     - +20.2
     - 0
     - 0, 0
     - 195.7 to 240.1
     - 44.4
     - 27.1
   * - bank
     - shift
     - FF
     - +3879.3
     - 0
     - +5.4
     - 0
     - 0, 0
     - 108.6 to 134.0
     - 25.4
     - 16.2
   * - top, flat
     - func, bist
     - SS
     - +39.7
     - 0
     - +17.2
     - 0
     - 0, 0
     - 374.6 to 428.2
     - 53.6
     - 36.3
   * - top, flat
     - func, bist
     - FF
     - +273.9
     - 0
     - +5.4
     - 0
     - 0, 0
     - 216.3 to 253.6
     - 37.3
     - 28.0
   * - top, flat
     - shift
     - SS
     - +2295.2
     - 0
     - +17.2
     - 0
     - 0, 0
     - 374.6 to 428.2
     - 53.6
     - 36.3
   * - top, flat
     - shift
     - FF
     - +2356.4
     - 0
     - +5.4
     - 0
     - 0, 0
     - 216.3 to 253.6
     - 37.3
     - 28.0

Every level meets setup and hold in every mode at both corners, with no slew
or capacitance violation. The worst slew is 192.5 ps against the library's
320 ps at SS, and the worst load 7.8 fF against 23.0 fF at FF. ``bist`` gives
the same paths and slacks as ``func``, because the two modes share every
constraint.

The flat top's worst setup path is the bank's own, from
``u_level24.fetch_pick`` to the way choice, at +39.7 ps in each of the eight
copies. The next, at +40.7 ps, starts at a /24 register file's read data and
is an estimate. Paths through the banks' functional ports keep +159.7 ps of
setup at SS (``u_request_spine.req_key24`` into a bank's request register) and
+44.5 ps of hold at FF (a bank's ``rsp_score`` into ``u_return_spine``). In
``func`` mode at FF the worst setup path of the top is a scan lockup latch
into the first flop of a bank's chain, a half-cycle path that the
unconditional scan input arcs keep timed. In ``shift`` mode the worst setup is
``tdo``, which leaves on the falling edge of the 10 ns clock.

In the top, ``hclk`` reaches its registers at 150.9 to 162.7 ps and ``tck`` at
127.6 to 137.4 ps at SS. The bank's port registers of all eight copies lie
within 36.3 ps of each other at SS.

The bank's figures agree with its sign-off run on the same layout, except on
the paths from its inputs. Both give setup +39.7 ps at SS, hold +5.4 ps at FF
and a skew of 44.4 ps. The sign-off run gives setup +231.2 ps at FF, +3792.9 ps
in ``shift`` at SS and +3875.7 ps in ``shift`` at FF, against +234.8, +3794.6
and +3879.3 ps here. Each of these three worst paths here starts at
``bist_start``, whose input delay counts from the register nearest the mean
clock arrival, and which register the sign-off session chose was not checked.
The top's sign-off run times the banks by their Liberty views, so its figures
do not compare with the flat ones.

Not covered
-----------

The typical corner is not reported.
