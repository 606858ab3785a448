Flat timing across the hierarchy
================================

Sign-off times each level alone, and the top sees a column only through its Liberty view. Flat
timing links the top's netlist with the column's netlist under each of ``u_column0`` to
``u_column3``, reads the top's parasitics and each column's parasitics under its instance
(``read_spef -path``), and times the top's constraints in ``func`` and ``shift`` at SS and FF,
one mode and corner in each OpenSTA session. You run it with ``make flat-timing``. By default it
reads sign-off's outputs (``build/signoff/<level>/layout/final.v`` and
``parasitics/SS.spef``, ``FF.spef``). With ``CHECK_INPUTS=flow`` it reads the flow's own
``build/erc_*/final.v`` and ``final.spef``, and each file can also be named on its own
(``CHECK_TOP_NETLIST``, ``CHECK_COLUMN_SPEF_SS`` and so on). A missing or unreadable input
stops the session, and the summary then fails.

Each session reports the setup and hold WNS and TNS, then the hold figures again with 10 ps of
hold uncertainty, and counts the work that the change order's ECO would have: the endpoints
whose hold slack is negative with 10 ps, the data nets above 110 ps and the clock nets above
80 ps. All are split by the level that owns the endpoint or the net's driver, because each
level gets its own ECO. The base revision fails on negative setup or hold slack, a data net
above 150 ps, a clock net above 80 ps, a register without a clock or a switching endpoint
without a check. ``CHECK_REVISION=next`` makes 10 ps and 110 ps binding instead. The lists of
failing hold endpoints and slow nets are written beside the summary in ``build/timing/flat``.

The session changes the top's constraints in three places:

* The top's constraints derate only the top's register files, so the column's 10% derate on the
  mantissa macros is added.
* ``set_max_transition 80 -clock_path`` did not reach the clock pins in OpenSTA 3.1, which
  checked them against the design's 150 ps. Each limit is therefore set on the design in turn,
  and a pin on the clock network is told apart with ``sta::is_clock``.
* An ICG whose SE pin is held at 1 passes no clock edge in OpenSTA. In shift mode that left
  37,505 endpoints without a check in a trial on scratch databases. The shift sessions set SE
  to 0 on every clock gate, so that each gate passes the clock as its enable allows. The clock
  path through the gate is the same.

The port budgets are counted from a register near the mean clock arrival, as in the sign-off
constraints. In a flat session that mean is taken over every register, the columns' included,
while the top's own sign-off takes only the top's registers. A port path can therefore read
differently here than at the top's sign-off.

The register nearest the mean is chosen when the constraints are read. Until the fourth
closure pass the session read them before the parasitics, on a tree without wire delay, and
opened the clock gates after them; it now reads the parasitics, opens the gates and then
reads the constraints (see "Fourth closure pass" below).

Clock-tree databases, estimated parasitics
------------------------------------------

The first run with both trees used copies of ``build/erc_column/cts.odb`` (04:26) and
``build/erc_top/cts.odb`` (04:41). Their netlists and placement parasitics were written in
scratch sessions (``estimate_parasitics -placement -spef_file``), one SPEF for both corners,
so every figure is an estimate. The four sessions took 6.5 minutes.

.. list-table:: Flat timing, CTS databases of 04:26 and 04:41 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Hold WNS, 10 ps
     - Hold endpoints below 0, 10 ps
     - Data nets above 150 ps
     - Data nets above 110 ps
     - Clock nets above 80 ps
   * - func
     - SS
     - -237.8
     - -37,630.5
     - -113.9
     - -8,930.6
     - -117.9
     - 383
     - 24
     - 638
     - 16
   * - func
     - FF
     - 7.7
     - 0
     - -94.8
     - -11,870.7
     - -98.8
     - 783
     - 6
     - 60
     - 2
   * - shift
     - SS
     - 2,174.2
     - 0
     - -97.7
     - -6,208.2
     - -101.7
     - 293
     - 24
     - 638
     - 16
   * - shift
     - FF
     - 2,539.1
     - 0
     - -62.7
     - -6,814.9
     - -66.7
     - 469
     - 6
     - 60
     - 2

The top's tree of that run had been balanced against views of the placed column, which has no
tree of its own. In flat timing the column registers therefore come about 312 + 349 ps after
the clock port, while the top's own registers average 315 ps. The worst setup path shows it
on a port path, whose reference register is a column register::

   Startpoint: lkp_data[34] (input port clocked by clk)
   Endpoint: u_lookup_control.c0_base_q[5]$_DFFE_PP_
                         556.2  556.2   clock network delay (propagated)
                         470.0 1026.2 ^ input external delay
                         330.0 1273.0   clock network delay (propagated)
                               -237.8   slack (VIOLATED)

The same offset makes the output holds fail (``m_axis_tuser`` and ``lkp_ready`` at about
-110 ps), and most failing holds inside ``u_column2`` and ``u_column3`` are paths from the top's
registers into the columns' boundary registers. The top's clock script for the final column
views delays the top's register tree to meet the column registers, so these figures say
nothing yet about the routed design.

The data nets above 150 ps include the scan enable, which is unbuffered at both levels (60 ns
at the top's port), because ``buffer_ports`` leaves inputs under case analysis alone. They also
include the top's two tie nets, each of which runs from one tie cell to about 20 ports and into
the columns (up to 987 ps). A tie net never switches, but the transition limit holds on every
net, so they are counted.

Routed column, clock-tree top
-----------------------------

The second run took a copy of the routed column (``build/erc_column/route.odb`` of 05:41, with
the parasitics that OpenRCX extracted from it, before any repair after routing) and the top's
clock-tree database of 05:34 with placement parasitics. The top had been built on views of the
placed column, like the first run. The four sessions took 9 minutes.

.. list-table:: Flat timing, routed column of 05:41 and top of 05:34 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Hold WNS, 10 ps
     - Hold endpoints below 0, 10 ps
     - Data nets above 150 ps
     - Data nets above 110 ps
     - Clock nets above 80 ps
   * - func
     - SS
     - -298.2
     - -171,643.8
     - -163.9
     - -29,927.6
     - -167.9
     - 866
     - 56
     - 887
     - 24
   * - func
     - FF
     - -14.3
     - -405.2
     - -112.8
     - -34,717.9
     - -116.8
     - 1,387
     - 7
     - 82
     - 8
   * - shift
     - SS
     - 2,305.4
     - 0
     - -106.9
     - -21,131.9
     - -110.9
     - 597
     - 56
     - 887
     - 24
   * - shift
     - FF
     - 2,609.6
     - 0
     - -69.8
     - -20,216.2
     - -73.8
     - 885
     - 7
     - 82
     - 8

Each column has about 1,945 failing setup endpoints at SS. That column had not had its repair
round after routing, and its own report gave -69 ps (column route, run of 05:41). The port
paths and the paths between the levels fail for the reason given above. At FF with 10 ps of
hold uncertainty the ECO would have 512 endpoints in the top and 77, 200, 291 and 307 in the
four columns.

Final column, top on the final column's views
---------------------------------------------

The latest run took the column's final database of 06:35 (``make column-final`` with no repair
after routing) with its extracted parasitics, and a copy of the top's clock-tree database of
07:11, the first top built on views of that final column, with placement parasitics. The top
was not routed yet, so the figures on the top's side are estimates. The four sessions took 8
minutes.

.. list-table:: Flat timing, column of 06:35 and top of 07:11 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Hold WNS, 10 ps
     - Hold endpoints below 0, 10 ps
     - Data nets above 150 ps
     - Data nets above 110 ps
     - Clock nets above 80 ps
   * - func
     - SS
     - -139.8
     - -116,371.6
     - -34.1
     - -948.1
     - -38.1
     - 82
     - 55
     - 956
     - 24
   * - func
     - FF
     - 26.7
     - 0
     - -27.1
     - -1,768.2
     - -31.1
     - 452
     - 10
     - 84
     - 6
   * - shift
     - SS
     - 2,307.3
     - 0
     - -46.7
     - -1,104.0
     - -50.7
     - 70
     - 55
     - 956
     - 24
   * - shift
     - FF
     - 2,603.6
     - 0
     - -23.5
     - -712.3
     - -27.5
     - 192
     - 10
     - 84
     - 6

The offset between the levels is gone. The top's registers now average 596.5 ps at SS, and the
column's registers come about 200 ps after the clock port plus the column's own 381 ps. The
worst setup path is a scan input in ``func`` mode. The top gives ``scan_in`` an input delay of
470 ps, the column's budget for it is 300 ps, and the column's hold buffers on that input add
369 ps::

   Startpoint: scan_in[15] (input port clocked by clk)
   Endpoint: u_column3/u_result_register.gen_group[1].group_lanes[81]$_DFF_P_
     470.0 1009.9 v input external delay
     368.7 1409.4 v u_column3/hold9180/Y (HB4xp67_ASAP7_75t_L)
                  -139.8   slack (VIOLATED)

Behind it come the columns' own paths at -69.0 ps (``u_normalizer.stage_leading`` to
``u_result_register``), as in the column alone, with 1,943 to 1,946 failing endpoints in each
column and 95 in the top. At FF with 10 ps of hold uncertainty the ECO would have 304
endpoints in the top and 37 in each column. The top's are mostly inputs (``fill_data``,
``lkp_data``, ``m_axis_tready``) timed against the flat reference register, and the columns'
are the column's own misses (18 of them below 0 ps already with 6 ps).

Hold inside a column
--------------------

The plan's hold margin in the column assumes that hold inside a column reads 4 to 6 ps worse
in flat timing than in the column alone. A scratch comparison at FF did not show it. It took
the column's final database of 06:35 with its extracted parasitics, once alone with the
column's own constraints and once as ``u_column2`` in a flat session with the top of 05:34, and
compared the worst hold path of each endpoint whose path starts at a column register. Of 4,263
such endpoints the flat slack was 0.0 to 1.4 ps better than alone (median 0.0). The worst was
-23.7 ps alone and -23.5 ps flat, and both had 148 endpoints under 10 ps and 18 under 0 ps.
Launch and capture inside a column share the whole clock path from the top's clock port, which
clock reconvergence pessimism removal takes out. The flat losses are on the paths that cross
the column boundary.

Routed top, on sign-off's netlists and parasitics
-------------------------------------------------

``make flat-timing CHECK_CPUS=8-10`` ran on sign-off's layout netlists and parasitics of both
levels (``build/signoff/NAME/layout/final.v`` and ``parasitics/SS.spef``, ``FF.spef``), the
column of this pass with its repair round and the routed top of ``4540f46``, four columns
annotated by instance path::

   mode   corner  setup WNS    setup TNS  hold WNS   hold TNS   hold@10 holds<0@10  data>150  data>110  clock>80    untimed  base
   func   SS         -173.4     -79686.7     -39.4    -5195.5     -43.4        284       232      1127        23          0  FAIL
   func   FF           81.8          0.0     -25.0    -2950.7     -29.0        307        40       171         5          0  FAIL
   shift  SS         2104.2          0.0     -39.0     -384.4     -43.0         31       232      1127        23          0  FAIL
   shift  FF         2469.6          0.0     -19.4     -313.0     -23.4         91        40       171         5          0  FAIL

   func FF hold endpoints below 0 with 10 ps: erc_top 307 u_column0 0 u_column1 0 u_column2 0 u_column3 0

The worst setup path is the top's own (``hold_valid_q`` into ``c2_lru_q[1]``, the same as in
the top's sign-off run), and the scan-input miss of the first pass into column 3 is gone. With
10 ps of hold uncertainty, as the change order asks, 284 endpoints at SS and 307 at FF miss in
functional mode, all of them in the top and none inside a column, so the change order's hold
work lies at the top. The data nets above 110 ps (1,127 at SS, counted by driver over both
levels) are the change order's transition work.

Fourth closure pass
-------------------

``make signoff`` of commit b88711e ran ``make flat-timing`` on its own sign-off netlists and
parasitics, with the script that read the constraints first. The same inputs were then timed
with the script of abebc4a (``flow/sta/flat_timing.sh`` by hand, ``OUT_DIR`` in a scratch
folder):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Constraints before the parasitics (b88711e)
     - Constraints after the parasitics (abebc4a)
   * - func SS
     - setup -21.1 ps (TNS -149.2); hold -8.6 ps; 121 top endpoints below 0 with 10 ps
     - setup -8.4 ps (TNS -45.8, 13 endpoints); hold +18.7 ps, +14.7 ps with 10 ps
   * - func FF
     - setup +97.4 ps; hold -14.4 ps; 33 top endpoints below 0 with 10 ps
     - setup +143.5 ps; hold +4.8 ps, +0.8 ps with 10 ps
   * - shift SS
     - setup +2,264.4 ps; hold +18.7 ps, +14.7 ps with 10 ps
     - the same
   * - shift FF
     - setup +2,578.1 ps; hold +4.8 ps, +0.8 ps with 10 ps
     - the same

Both runs count 4 data nets above 150 ps at SS and 2 at FF, 3 clock nets above 80 ps at SS and
1 at FF (all in the top), and 427 data nets above 110 ps at SS (162 in the top, 66 or 67 in
each column). Flat hold now agrees with the levels' own sign-off runs (top +4.8 ps at FF), so
the hold misses of the earlier flat runs were the reference register chosen on a tree without
wire delay. The flat setup miss that stays::

   u_lookup_control.u_tag_array.g_macro[1].u_tags.u_macro/rclk (clock network delay 509.2)
   ... C2 tag compare, five OR cells, three wire buffers
   u_column0/hold6880/Y (HB4xp67_ASAP7_75t_L)   80.3
   u_column0/input5891/Y (BUFx2_ASAP7_75t_L)    41.8
   u_column0/u_access_register.macro_way[1]$_DFF_P_/D   arrival 1306.7, required 1298.2, slack -8.4

The column repairs hold on its ``access_*`` inputs against a minimum input delay of 0, so an
80 ps delay cell sits inside the column on a path that starts at a macro's read and arrives
far later than that minimum; its hold slack flat was not read here. The top's sign-off, on the
column's view, passes this path. Not changed in this pass.

Not run
-------

Before the routed top, no run read sign-off's own netlists and parasitics, which the target
takes by default, and every figure on the top's side rested on placement parasitics. Every
figure rests on the typical-only macro views.
The next revision (``CHECK_REVISION=next``) was run only as a summary of the same sessions.

Seen to fail on a bad input
---------------------------

``make flat-timing`` was run before sign-off had written any layout, so every session stopped
at once::

   flat timing: TOP_NETLIST (build/signoff/erc_top/layout/final.v) cannot be read
   flat timing: FAIL (base revision)

A session on a scratch netlist of an older column database stopped on the annotation check. In
that database the column's ``scan_out[0]`` buffer drove a net of another name, which the
netlist joins to the port with an ``assign``. OpenSTA merged the two nets, so the SPEF net of
that name matched nothing::

   flat timing: 4 switching drivers with loads lack parasitics
   flat timing: no parasitics on u_column0/output9673/Y u_column1/output9673/Y ...

The same naming fault of the scan outputs was found and fixed in the flow's scan stitching.
