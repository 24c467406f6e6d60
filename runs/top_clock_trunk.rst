Top clock trunk, an attempt that was not kept (top-22)
=======================================================

The top's stock tree reached 543.5 ps of insertion and 46.1 ps of skew at SS in top-18, and the idle breakdown put 1.33 mW of the 5.22 mW idle power in the top's clock tree, most of it in the ungated trunk and branches that run on every edge. This run built the trunk from the floorplan instead and left only the leaf level to the tree builder. It was made on the top-18 inputs, before the threshold-voltage and hold changes, and was not merged, because it raised idle power and failed sign-off.

Trunk
-----

The clock runs from the ``clk`` pin up the middle vertical channel to the central channel and on to the north margin. A branch runs each way along the central channel to four taps, one between each column's two slice clock pins. The trunk has 4 ``BUFx12f`` and 6 ``BUFx6f`` LVT cells, with double width and spacing on its nets. Each of the 27 unit clock gates was moved beside the tap nearest the middle of its registers, and the 65 flops and 30 inferred gates on the free clock hang behind one buffer at the centre and one at the north end. The tree builder then built the 1,481 nets behind the inferred gates, and after them the free, unit and ``reg_clk`` nets. After the tree each group (a slice pair, a unit gate, a free buffer) was timed at both corners and moved up the trunk when late, or given delay buffers when early, towards the slice registers' mean.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - top-18
     - trunk
   * - insertion at SS, final
     - 543.6 ps, skew 46.0 ps
     - 471.2 ps, skew 111.1 ps
   * - insertion at FF, final
     - 324.4 ps, skew 26.5 ps
     - 278.5 ps, skew 91.9 ps
   * - ungated clock buffers
     - 156
     - 101, 27 of them delay buffers
   * - gated clock buffers
     - 2,200
     - 2,402
   * - all ``clk`` wire, sum of net spans
     - 35.1 mm
     - 44.3 mm
   * - clock power at SS, idle (internal, switching, leakage)
     - 2.67 mW (1.18, 0.58, 0.91)
     - 3.21 mW (0.83, 0.48, 1.90)
   * - clock power at SS, full load
     - 14.70 mW
     - 16.40 mW
   * - idle share at SS
     - 17.8 %
     - 18.6 %
   * - global route overflow
     - 8,624
     - 12,546, detailed route clean

The switching part of the idle clock power fell by about a quarter, as intended. The gated trees now start at the central channel and are longer, with more LVT buffers, and their leakage rose by about 1 mW, which counts whether a unit is clocked or not. At SS the leakage outweighs the saving.

The top's sign-off failed on two checks. Setup in ``func`` and ``mbist`` at SS missed by 6.9 ps on two ends, from ``u_slice5/rec_credit`` to the enable of a dispatch queue's clock gate, which the gate's move to the trunk had lengthened. Port-register skew at TT and FF reached 53.0 and 65.9 ps against 50 ps at 7 of 759 port registers, behind inferred gates on the free clock whose registers spread over about 320 um. Routing, DRC, LVS, IR, electrical, equivalence, gate-level simulation and the slice clock-boundary check passed. Flat timing was not run.

What would come next: keep a free-clock sink on its own net unless it is late, which drops most of the 27 ungated delay buffers; give each widely spread inferred gate on the free clock its own buffer near its registers; keep each unit gate within reach of its enable logic; and build the gated trees of RVT buffers, which the threshold-voltage plan (run top-21) showed to cost the top's setup on its stock tree. Idle power met its limit through the threshold-voltage plan without this trunk, so the stock tree stays.
