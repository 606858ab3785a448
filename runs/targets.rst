Targets that sign-off does not measure
======================================

``flow/check/targets.tcl`` reads one level's final database in OpenROAD and measures the
targets of the specification that the sign-off command does not judge. You run it for both
levels at SS and FF with ``make targets``. Each target prints one line with ``pass`` or
``FAIL``, its figure and its limit, and a figure without a limit prints ``report``. The run
fails when a target is missed, and also when a figure cannot be measured (a missing database
or parasitics file, a floorplan of another level, a report line that the script does not
recognize).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - How it is measured
   * - Utilization at the floorplan
     - 52% for a column, within one point, and none for the top
     - standard cells and taps over the core outside the macros, in the level's
       ``floorplan.odb``
   * - Utilization of the final layout
     - none
     - as above, in the final database, fill and decap left out
   * - Channels between the columns
     - at most 12 um
     - the gap between the outlines of neighbouring columns at the top
   * - SLVT share
     - at most 25% of cells
     - SLVT cells over all standard cells, taps, fill and decap left out
   * - Hold-buffer area
     - under 10% of cell area
     - cells named ``hold<N>`` by hold repair and every HB delay cell, over the standard-cell
       area without taps, fill and decap
   * - Insertion delay and skew
     - none
     - late arrival of the rising edge at each register's clock pin, at SS and FF, with the
       layout's parasitics. The macros are reported apart, and at the top the clock pin of
       each column.
   * - Clock nets above 80 ps
     - none allowed
     - every pin on the clock network
   * - Data nets above 150 ps (110 ps in the next revision)
     - none allowed
     - every other pin, counted once a net by its driver. The other limit is reported as well.

Hold buffers are told apart by name and master. ``repair_timing -hold`` names each buffer that
it adds ``hold<N>``, and only the clock-tree step may use the HB delay cells, because
synthesis and placement keep every ``*xp*`` cell out of use. In the column's clock-tree database
of 04:26, 2,602 of the 2,603 were ``hold<N>`` HB4xp67 cells, and one was an HB4xp67 that the
clock-tree step put on a scan input under another name. In the top's clock-tree database of
04:41, 902 were HB4xp67 and four were BUFx2. A buffer added for hold under another name and
with a BUF master would not be counted.

By default the parasitics are sign-off's (``build/signoff/<level>/parasitics/SS.spef`` and
``FF.spef``), and ``CHECK_INPUTS=flow`` takes the flow's ``final.spef`` instead.

Column final and earlier databases
----------------------------------

The column's final database of 06:35 (``make column-final`` with no repair after routing, so
the routed column of 05:41 with fill) was read with the parasitics that OpenRCX extracted from
it. Every figure equals that of the routed database. The clock-tree databases were given
placement parasitics written in scratch sessions (``estimate_parasitics -placement``), so their
timing figures are estimates. The top of 07:11 was the first built on the views of the final
column, and it was not routed yet.

.. list-table:: Targets on earlier databases
   :header-rows: 1

   * - Target
     - erc_column, clock tree (04:26)
     - erc_column, final (06:35)
     - erc_top, clock tree (07:11)
   * - Utilization at the floorplan
     - 51.6% (pass)
     - 51.6% (pass)
     - 17.1%
   * - Utilization of the database
     - 59.8%
     - 60.2%
     - 21.2%
   * - Channels
     -
     -
     - 10.304 um each (pass)
   * - SLVT share
     - 9.6% of 31,313 cells (pass)
     - 9.6% of 31,460 cells (pass)
     - 9.1% of 27,140 cells (pass)
   * - Hold-buffer area
     - 5.9%, 2,603 cells (pass)
     - 5.8%, 2,603 cells (pass)
     - 6.3%, 2,328 cells (pass)
   * - Register insertion delay at SS, skew
     - 326.7 to 377.7 ps, 51.1 ps
     - 343.5 to 433.9 ps, 90.4 ps
     - 577.6 to 614.3 ps, 36.8 ps
   * - Register insertion delay at FF, skew
     - 191.9 to 224.2 ps, 32.3 ps
     - 200.4 to 264.4 ps, 64.1 ps
     - 336.7 to 376.7 ps, 40.0 ps
   * - Clock nets above 80 ps, SS and FF
     - 3 and 0 (FAIL)
     - 5 and 1 (FAIL)
     - 4 and 2 (FAIL)
   * - Data nets above 150 ps, SS and FF
     - 5 and 1 (FAIL)
     - 12 and 1 (FAIL)
     - 7 and 6 (FAIL)
   * - Data nets above 110 ps, SS and FF
     - 37 and 5
     - 97 and 8
     - 557 and 51

In the column's clock-tree database the scan enable reached 4,748 SE pins without a buffer
(17.7 ns at the port), because ``buffer_ports`` leaves inputs under case analysis alone. It
was buffered by the routed run. The column's slow clock nets are the three macro clock nets
(88 to 110 ps) and, after routing, two leaf buffers of the normalizer's gated clock (90 and
92 ps). Its slowest data net after routing drives the enable of ``u_align.u_aligned_gate``
(266.7 ps). At the top the slow clock nets are the net into the register tree's root buffer
(107 ps) and the three register files' clocks (83 to 104 ps). Its slowest data nets run from
the top's scan inputs into columns 2 and 3 (up to 521 ps at ``u_column3/scan_in[3]``).

Not run
-------

The top's final database did not exist by the last run, so the top's targets were measured only
on its clock-tree database. No run read sign-off's own parasitics, which the target takes by
default. ``CHECK_REVISION=next`` was run once, on the column's clock-tree database at FF, where
it failed on 5 data nets above 110 ps.

Routed top and column, second pass
----------------------------------

``make targets CHECK_CPUS=11-14`` ran on the final databases of this pass with sign-off's
parasitics (column with its repair round, top of ``4540f46``)::

   pass start utilization: 51.6% (limit 52% within 1 point)
   pass SLVT share: 9.9% (3124 of 31650 cells) (limit 25%)
   pass hold-buffer area: 6.2% (2764 buffers, 281.9 of 4572.3 um2) (limit under 10%)
   FAIL clock nets above 80 ps at SS: 5 (limit 0)
   FAIL data nets above 150 ps at SS: 5 (limit 0)
   pass channel u_column0 to u_column1: 10.304 um (limit 12 um)
   pass SLVT share: 6.6% (1724 of 25988 cells) (limit 25%)
   pass hold-buffer area: 6.8% (2403 buffers, 244.6 of 3610.9 um2) (limit under 10%)
   FAIL clock nets above 80 ps at SS: 3 (limit 0)
   FAIL data nets above 150 ps at SS: 212 (limit 0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Column
     - Top
   * - Utilization, start and final
     - 51.6%, 60.5%
     - 12.7%, 15.2% (the whole strip and channel feet, no limit)
   * - SLVT share
     - 9.9%
     - 6.6%
   * - Hold-buffer area
     - 6.2% (2,764 buffers)
     - 6.8% (2,403 buffers)
   * - Insertion delay at SS, mean, and skew between registers
     - 381.2 ps, 91.3 ps
     - 589.1 ps, 41.4 ps
   * - Clock nets above 80 ps, SS and FF
     - 5, 1
     - 3, 1
   * - Data nets above 150 ps, SS and FF
     - 5, 0
     - 212, 39
   * - Data nets above 110 ps at SS (next revision)
     - 103
     - 697

Both levels miss only on transition, which the change order's ECO addresses.

Seen to fail on a bad input
---------------------------

``make targets`` before any level was routed stopped on every session::

   FAIL input DATABASE: not measured, build/erc_column/final.odb cannot be read
   targets: FAIL in erc_column slow,erc_column fast,erc_top slow,erc_top fast

Two more runs on the column's clock-tree database were given a wrong file each. With the top's
floorplan in place of the column's::

   FAIL start utilization: not measured, build/erc_top/floorplan.odb holds erc_top, not erc_column

With the top's parasitics in place of the column's::

   FAIL parasitics: not measured, build/timing/top_cts0441.spef leaves 31693 switching drivers
   bare, such as {access_set[0]} {access_set[1]} ...
