Slice on its new outline, whole sign-off (slice-3)
===================================================

The slice was laid out again on the outline that the top's margins need (runs top-11 to top-15): a core of 117.504 x 115.020 um at 52.2 % in place of 116.64 um square, with the macros, pins and power grid placed by the same scripts. Its scan chains now end on flops that the reset defines, and the packer change and the new workload window are in the RTL and bench it was judged on. The whole sign-off command then ran once on the slice.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-2
     - slice-3
   * - outline (um)
     - 118.800 x 118.800
     - 119.664 x 117.180
   * - placed cells, utilization
     - 15,284, 53.1 %
     - 15,271, 53 %
   * - setup WNS, SS, extracted
     - +93.6 ps
     - +63.6 ps (``u_summary.u_macro/rd_out[151]`` to ``u_lookup.d_row[96]``)
   * - hold WNS
     - +10.6 ps FF
     - +11.0 ps (``scan_in[2]`` to ``in_hpn[8]``, SI)
   * - static IR drop
     - 0.36 %
     - 0.240 % VDD, 0.231 % VSS (limit 1 %)
   * - power, workload run at TT
     - 14.83 mW
     - 15.59 mW
   * - mutants
     - 22 of 30
     - 29 of 30, 19 of 20
   * - router violations
     - 0
     - 0

The run ended SIGNOFF OPEN, with every check passing but the record, which compares its figures with runs/signoff.csv and waits for a run with ``--record`` once the RTL is frozen::

   PASS  gatesim      24 of 24 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  drc          3 of 3 items passed, 373 s
   PASS  ir           2 of 2 items passed, 512 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN dtu_slice (not signed off): 27 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The worst setup path still runs from the summary macro's read data into the lookup's row register, which rests on the macro's typical-only timing view derated by 10 %, so it is an estimate. The 30 ps lost against slice-2 comes with the narrower core, in which the lookup band between the macro pin edges is 51.0 um wide.
