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
written under ``build/reports-eco/LEVEL/MODE_CORNER/`` (``build/reports/`` for
release 1.0).

Inputs
------

The excerpts come from the release run of 1.3 (``runs/signoff_release_1.3.rst``),
in which ``make signoff`` wrote the reports from the final netlists and
parasitics of its own sign-off runs of the 1.3 configurations at commit
36ab610. Those runs judged ``build/rev2/rpe_bank/final.def``
(c1f518c0d276dcd3) and ``build/rev2/rpe_top/final.def``
(20485b75f39d93e4). The same run reports the slack through every pin that
revision 2 rewired (``runs/rev2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File read
     - sha256, first 16 digits
   * - ``build/signoff/rpe_bank_rev2/layout/final.v``
     - 3c55c02a57d35db8
   * - ``build/signoff/rpe_bank_rev2/parasitics/SS.spef`` and ``FF.spef``
     - 72945ebd67d7f657
   * - ``build/signoff/rpe_top_rev2/layout/final.v``
     - a67c09d9f19faea3
   * - ``build/signoff/rpe_top_rev2/parasitics/SS.spef`` and ``FF.spef``
     - ad70413d9a102a7e
   * - ``build/rpe_bank/views/fakeregfile_128x64.lib``
     - 2e9f0b44c725e1bd
   * - ``build/rpe_bank/views/fakeregfile_32x46.lib``
     - a89f14f62f11743c
   * - ``constraints/rpe_bank.sdc``
     - 5838c94dd0c089a4
   * - ``constraints/rpe_top.sdc``
     - 609d7470bce1bee3

The netlists hold the spare and tie cells of 1.2, whose flops are unclocked
and whose outputs drive nothing, so they add no timed path. The constraints
are those that both sign-off runs read. ASAP7 has one extraction rule set,
so the SS and FF parasitics are the same file and the corners differ in
their cell libraries alone. The excerpts of release 1.2 came from its
release run at commit 1486012 (``runs/signoff_release_1.2.rst``), those of
release 1.1 from its
release run at commit 2289360 (``runs/signoff_release_1.1.rst``) and those
of 1.0 from its release run at af8e157 (``runs/signoff_clean.rst``).

Run
---

The reports were written by ``make signoff``, which ends with
``make rev2-timing-reports`` into ``build/reports-rev2``, and the excerpts
by ``make timing-excerpts REPORTS=build/reports-rev2``. ``make signoff-1.2``,
``make signoff-1.1`` and ``make signoff-1.0`` end with
``make spare-timing-reports``, ``make eco-timing-reports`` and
``make timing-reports`` on the outputs of their releases.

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
     - +39.4
     - 0
     - +20.1
     - 0
     - 0, 0
     - 195.4 to 241.3
     - 45.9
     - 27.3
   * - bank
     - func, bist
     - FF
     - +234.9
     - 0
     - +5.5
     - 0
     - 0, 0
     - 108.6 to 134.5
     - 25.9
     - 16.3
   * - bank
     - shift
     - SS
     - +3794.3
     - 0
     - +20.1
     - 0
     - 0, 0
     - 195.4 to 241.3
     - 45.9
     - 27.3
   * - bank
     - shift
     - FF
     - +3879.4
     - 0
     - +5.5
     - 0
     - 0, 0
     - 108.6 to 134.5
     - 25.9
     - 16.3
   * - top, flat
     - func, bist
     - SS
     - +39.4
     - 0
     - +17.4
     - 0
     - 0, 0
     - 374.3 to 429.4
     - 55.0
     - 36.5
   * - top, flat
     - func, bist
     - FF
     - +273.8
     - 0
     - +6.0
     - 0
     - 0, 0
     - 216.4 to 254.1
     - 37.8
     - 28.2
   * - top, flat
     - shift
     - SS
     - +2295.4
     - 0
     - +17.4
     - 0
     - 0, 0
     - 374.3 to 429.4
     - 55.0
     - 36.5
   * - top, flat
     - shift
     - FF
     - +2356.5
     - 0
     - +6.0
     - 0
     - 0, 0
     - 216.4 to 254.1
     - 37.8
     - 28.2

Every level meets setup and hold in every mode at both corners, with no slew
or capacitance violation. The worst slew is 286.9 ps against the library's
320 ps at SS (192.5 ps in 1.0), and the worst load 7.8 fF against 23.0 fF at
FF. ``bist`` gives the same paths and slacks as ``func``, because the two
modes share every constraint.

The flat top's worst setup path is the bank's own, from a /24 register
file's read data to ``u_level24.fetch_age``, at +39.4 ps in each of the eight
copies, an estimate. The next, at +39.7 ps, is the worst of 1.0, from
``u_level24.fetch_pick`` to the way choice. Paths through the banks'
functional ports keep +159.2 ps of setup at SS (``u_request_spine.req_key24``
into a bank's request register) and +44.4 ps of hold at FF (a bank's
``rsp_score`` into ``u_return_spine``). In ``func`` mode at FF the worst setup
path of the top is a scan lockup latch into the first flop of a bank's chain,
a half-cycle path that the unconditional scan input arcs keep timed. In
``shift`` mode the worst setup is ``tdo``, which leaves on the falling edge of
the 10 ns clock.

In the top, ``hclk`` reaches its registers at 150.9 to 162.8 ps and ``tck`` at
127.6 to 137.6 ps at SS. The bank's port registers of all eight copies lie
within 36.5 ps of each other at SS.

The bank's figures agree with its sign-off run on the same layout, except on
the paths from its inputs. Both give setup +39.4 ps at SS and a skew of
45.9 ps. Here the worst hold at FF is +5.5 ps, on the input
``req_severity[8]``, where the sign-off run gives +6.0 ps inside the bank, and
the worst setup at FF and in ``shift`` starts at ``bist_start`` (+234.9,
+3,794.3 and +3,879.4 ps here, +231.1, +3,792.1 and +3,875.6 ps in sign-off).
An input's delay counts from the register nearest the mean clock arrival,
which the five new flops of the ECO moved, and which register the sign-off
session chose was not checked. In the flat top the same inputs keep +44.4 ps
of hold at FF. The top's sign-off run times the banks by their Liberty views,
so its figures do not compare with the flat ones.

Not covered
-----------

The typical corner is not reported.
