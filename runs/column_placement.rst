Column placement at SS
======================

These runs took ``erc_column`` from synthesis through global placement, scan stitching and
detailed placement with setup repair at the SS corner (``make column-place``). Every figure
uses an ideal clock, placement parasitics and the typical-only macro views derated by 10%, so
all of them are estimates. The target for this stage is a placed WNS no worse than -47 ps, 5% of
the 943 ps period.

First run: the accumulate loop and the drain select
----------------------------------------------------

The first run started at -864 ps because the global placer's timing repair strung the scan
enable (4,396 SE pins on a 300 ps budget) into a chain of about 40 buffers. A fanout limit of
24 before global placement fixed that. Setup repair then ended at -174.7 ps::

   endpoints  group                                   worst ps   TNS ns
   2,036      u_accumulator banks (C5 loop)           -170.5     -252.4
   480        u_result_register                       -170.9      -67.8
   208        u_normalizer.stage_magnitude            -174.7      -17.2

``report_checks`` showed two causes. The C4 bank select was one flop fanning out to 1,024 bank
multiplexers through three buffer levels (170 ps), and ABC, given 786 ps and no wires, mapped
the 33-bit add as a 16-level ripple. The fixes were a kept copy of the C4 bank select per lane
group in the RTL and an ABC delay target of two thirds of the period.

Third and fourth runs: the first normalizer stage
--------------------------------------------------

With the C5 loop at -29.8 ps the first normalizer stage was left at -128.3 ps: ``drain_bank``
and ``drain_group`` arrived 300 ps after the clock from the top and fanned out to 2,048
multiplexer bits ahead of the 32-bit magnitude. Shortening the drain budget to 200 ps gave
-66.7 ps and no more. The drain request is now registered at the column boundary, which moves
the bank read one cycle later and the drain latency from 2 to 3.

Final run
---------

On the committed RTL, with the drain register and a second setup repair pass that aims 10 ps
beyond the target (legalization had pushed a few endpoints back over the limit)::

   placement start:   WNS -40.2 ps, TNS -25547.2 ps at SS; 29819 cells
   repair timing:     WNS  -1.2 ps, TNS     -7.7 ps at SS; 29829 cells
   placement:         WNS  11.7 ps, TNS      0.0 ps at SS; 29830 cells (L 90.4%, SL 9.6%)
   floorplan: 29830 cells and 5 macros, cell area 4133.8 um2 with taps, utilization 53.9%

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
   * - first
     - -174.7
     - -339,800
     - 30,685
     - 54.0%
   * - third
     - -128.3
     - -19,600
     - 30,759
     - 55.2%
   * - fourth
     - -66.7
     - -1,680
     - 30,628
     - 55.0%
   * - final
     - +11.7
     - 0
     - 29,830
     - 53.9%

The clock tree, hold repair, routing and the fast corner were not run.
