Idle power, breakdown before the closure changes
================================================

The idle power check measured 17.8 % of full load at SS (5.23 of 29.40 mW) on the build of the first ``make signoff`` from a clean checkout (slice-4 and top-18 layouts). Before any change for idle power, the same two windows of the workload run (idle 535 cycles after initialization, full load 17,207 cycles) were broken down cell by cell with ``make power-breakdown``, which reads the idle power check's activity, netlists and parasitics and sums each cell's internal, switching and leakage power at SS. The SRAM macros are left out, as in the check. A cell's class comes from its master (clock gates, flops, taps) or from the name that the layout tool gave it (``clk*`` tree buffers, ``hold*`` hold buffers, ``load_slew``, ``rebuffer`` and the other repair buffers). The top unit comes from the cell's name, so only registers and the cells that synthesis named keep one, and about three quarters of the top's cells count under no unit.

.. list-table:: Idle and full-load power at SS by level and class (mW)
   :header-rows: 1

   * - level
     - class
     - cells
     - full dynamic
     - full leakage
     - idle dynamic
     - idle leakage
     - share of idle
   * - slice (8)
     - clock gates
     - 2,768
     - 1.283
     - 0.433
     - 0.019
     - 0.409
     - 8.2 %
   * - slice (8)
     - clock tree
     - 3,168
     - 4.904
     - 0.235
     - 0.381
     - 0.254
     - 12.1 %
   * - slice (8)
     - logic, flops, repair and hold buffers
     - 115,040
     - 5.279
     - 0.485
     - 0.000
     - 0.555
     - 10.6 %
   * - top
     - clock gates
     - 1,538
     - 0.876
     - 0.067
     - 0.034
     - 0.064
     - 1.9 %
   * - top
     - clock tree
     - 2,391
     - 6.791
     - 0.146
     - 1.327
     - 0.184
     - 28.9 %
   * - top
     - hold buffers
     - 6,279
     - 0.189
     - 0.010
     - 0.141
     - 0.016
     - 3.0 %
   * - top
     - repair buffers
     - 17,264
     - 3.510
     - 0.856
     - 0.204
     - 1.077
     - 24.5 %
   * - top
     - logic and flops
     - 31,118
     - 3.983
     - 0.308
     - 0.197
     - 0.363
     - 10.7 %

.. list-table:: Cells and leakage by threshold voltage (idle window, SS)
   :header-rows: 1

   * - level
     - threshold voltage
     - cells
     - idle leakage (mW)
     - share of idle power
   * - slice (8)
     - RVT
     - 107,496
     - 0.240
     - 4.6 %
   * - slice (8)
     - LVT
     - 8,024
     - 0.325
     - 6.2 %
   * - slice (8)
     - SLVT
     - 5,456
     - 0.653
     - 12.5 %
   * - top
     - RVT
     - 39,442
     - 0.105
     - 2.0 %
   * - top
     - LVT
     - 9,425
     - 0.305
     - 5.8 %
   * - top
     - SLVT
     - 9,723
     - 1.294
     - 24.8 %

Leakage is 2.92 mW of the 5.22 mW idle, and the SLVT cells, 8.5 % of all cells, leak 1.95 mW of it. Three groups carry most of the idle power:

- The top's repair buffers on SLVT (6,044 cells, mostly ``BUFx3`` and ``BUFx6f`` from the slew and long-wire repair) leak 1.01 mW, 19 % of the idle power by themselves. The repair takes the SLVT buffers because synthesis and repair see every threshold voltage with no weight on leakage, and most of these nets have slack to spare.
- The top's clock tree (2,391 LVT buffers) switches 1.33 mW with every unit idle, because the trunk and the ungated branches run on every edge and the stock tree builder brings 543.5 ps of insertion. The gated branches below the units' clock gates are quiet.
- The slices' inferred clock gates are SLVT (313 a slice, 0.40 mW of leakage), and the slices' tree is LVT (0.25 mW of leakage and 0.38 mW of switching on the ungated branch).

The top's 6,279 hold buffers are RVT and cost 3.0 % of the idle power, mostly switching on the nets that still toggle when idle. Their number matters more for area and routing than for power.

Each change for idle power follows in the records after this one, against the same measurement.
