Integration
===========

Sirente-DTU is delivered as one hard block, ``sirente_dtu``, in ASAP7. It is 535.680 x 267.840 um and holds eight placements of the hardened slice ``dtu_slice``, each with three ``fakeram7_64x256`` macros. Its signals are routed on M2 to M7, its supply is brought up to M9, and it runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Figures in this manual come from runs slice-9 and top-27, the release run of version 1.2, unless they name another run. The tables marked as generated are written from the routed build of release 1.2 by ``make doc-tables``, and each names the files that it was read from.

Outline
-------

The die is a 2:1 rectangle with its long edges north and south. The abstract's R0 orientation is the one described here. The AXI4 write master has its pins on the north edge, the write-record port and the core clock on the south edge, and the register port and test pins on the west edge. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - die
     - 535.680 x 267.840
   * - slice
     - 119.664 x 117.180
   * - vertical channels
     - 11.664
   * - central channel
     - 11.880, from y = 127.710 to 139.590
   * - margins
     - 10.368 west, 11.664 east, 10.530 south, 11.070 north

The slices stand in two rows of four. Slice s sits in column s mod 4, with slices 0 to 3 in the north row and 4 to 7 in the south row. Each slice's port edge faces the central channel, so the south row is mirrored about the x axis.

.. list-table::
   :header-rows: 1

   * - slices
     - x (um)
     - y (um)
     - orientation
   * - ``u_slice0`` to ``u_slice3``
     - 10.368, 141.696, 273.024, 404.352
     - 139.590
     - R0
   * - ``u_slice4`` to ``u_slice7``
     - 10.368, 141.696, 273.024, 404.352
     - 10.530
     - MX

Pins
----

Every signal pin of the top sits on the die boundary. The north and south pins are on M7, which climbs straight into the die over the slices, and the west pins are on M4 and M6 within one channel width of the central channel. Positions are pin centres, along the edge.

.. include:: generated/pins_top.rst

The signals, their widths and their protocols are given in the Interface document. AXI signals that the block never varies are not pins, and the Interface document gives the value to tie each one to.

Each slice has every pin on its port edge, which is south in its own R0 frame and faces the central channel in both rows. The slice's pins are listed here for the partition's own checks.

.. include:: generated/pins_slice.rst

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``, and no power domain. Both are brought out as full-height M9 straps, 1.6 um wide at a 50 um pitch, with the ``VSS`` straps 25 um to the west of the ``VDD`` straps.

.. include:: generated/supply_top.rst

The grid under the straps has M1 and M2 rails on every row, M5 and M6 straps at 5.4 um in the channels and inside each slice, M7 straps of 0.544 um at 10.8 um that land on each slice's M6 supply pins, and an M8 mesh of 1.6 um straps at 12.5 um. Each slice's supply pins are its own M6 straps.

.. include:: generated/supply_slice.rst

The static IR-drop run feeds each rail at bumps on its own M9 straps. The bumps are 50 um apart along each strap and staggered by 25 um between the rails, so ``VDD`` is fed at x = 38.08 + 50 i um (i = 0 to 9) and y = 25 + 50 j um (j = 0 to 4), and ``VSS`` at x = 13.08 + 50 i um (i = 0 to 10) and y = 50 + 50 j um. A bump's pad of about 16 um is modelled as five points 4 um apart along the strap. The measured drop holds for a feed at these places, so the package must feed the straps at least as densely.

The static drop of 3 % per rail is shared between the levels, 1 % inside a slice and 2 % in the top, because their drops add. Each SRAM macro is counted at 2.5 mW. The macros have no power model of their own, so the drop figures are estimates.

.. include:: generated/ir_drop.rst

The top's figure takes the slices at their pins, so the worst drop through both levels is the sum of the two.

Clocks
------

``clk`` enters on the south edge at the die's centre line, on M7, and is distributed along the central channel. ``reg_clk`` enters on the west edge and clocks only the ``reg_clk`` side of the register port. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - clock
     - func and mbist
     - shift
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ``reg_clk``
     - 200 MHz
     - 100 MHz

The insertion delay is measured from the clock pin to the registers, on the extracted layout. The top's figures cover its own registers, and the slice's are those of its timing view, which is written without a driving cell on the clock port.

.. include:: generated/clocks.rst

The top's tree delivers ``clk`` to each slice's clock pin early by the slice's own insertion delay, so that the slice's registers and the top's registers see the same mean arrival. The limit on the difference is 50 ps.

.. include:: generated/clocks_slices.rst

Every port budget below is given against the mean arrival at the top's port registers, so a register outside the block that talks to a port is budgeted as if its clock arrived at that mean.

Resets
------

Both reset pins are active low and asynchronous at the pin. Each is synchronized into its own domain by two plain flops, so assertion is synchronous too, and the clock must run while the reset is held.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - shortest assertion
     - alone, it resets
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - tracking, the log path, the AXI master and every register. The slices then clear their summaries, and ``wr_ready`` and ``axi_bready`` stay low until the clear has finished.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles
     - the ``reg_clk`` side of the register port alone. A request in flight is abandoned without ``reg_ack``, and its write may or may not have taken effect. Tracking, logging and harvests go on.

``rst_n`` must be asserted together with the reset of the AXI interconnect port, because a burst cut short by a reset cannot be finished. The clear takes 64 cycles, and the bench sees ``ctl_init_done`` 66 cycles after the release of ``rst_n``. ``STATUS`` then reads 0x21, and software must program the function mask, the ring and ``CONTROL`` again. The full behaviour of each reset is given in the Interface document, section Clocks and resets.

Modes
-----

The block has three modes, set by ``test_mode``, ``scan_en`` and ``bist_mode``. The value of every test pin in each mode is given in the document Test pins, scan and memory BIST.

``test_mode`` and ``bist_mode`` may change only while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - mode
     - entered by
     - left by
   * - func
     - holding ``rst_n`` low with ``test_mode`` and ``bist_mode`` at 0, then releasing it. The block is ready once ``STATUS.INIT_DONE`` is set.
     - asserting ``rst_n``
   * - shift
     - holding ``rst_n`` low, setting ``test_mode`` to 1 and ``bist_mode`` to 0, and running both clocks at 100 MHz with ``scan_en`` at 1
     - asserting ``rst_n``, setting ``test_mode`` to 0 and releasing ``rst_n``, which clears the summaries again
   * - mbist
     - holding ``rst_n`` low, setting ``bist_mode`` to 1 with ``test_mode`` at 0, then releasing it. The March test starts by itself after the clear.
     - asserting ``rst_n`` and setting ``bist_mode`` to 0, so that the clear after the reset removes the test patterns from the summaries

``wr_ready`` never rises in ``mbist`` mode. The March test and its results are described in Test pins, scan and memory BIST, section Memory BIST.

Timing budgets
--------------

Top
~~~

Each port is budgeted against the mean arrival of its clock at the top's port registers. The input delay is the time that the outside takes from that arrival to the pin, and the output delay the time that the outside needs from the pin to its own capture. What is left inside is the period less the budget and the 30 ps of setup uncertainty. Every port is driven by ``BUFx4_ASAP7_75t_R``, every output drives 10 fF, and the hold uncertainty is 8 ps, with 5 % OCV on cells and wires.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - input delay (ns)
     - output delay (ns)
     - left inside (ps)
   * - ``wr_``
     - ``clk``
     - func, mbist, shift
     - 0 to 0.40
     - 0 to 0.40
     - 570 in and out (at 1.0 GHz)
   * - ``axi_``
     - ``clk``
     - func, mbist, shift
     - 0 to 0.50
     - 0 to 0.55
     - 470 in, 420 out (at 1.0 GHz)
   * - ``reg_``
     - ``reg_clk``
     - func, mbist
     - 0 to 2.0
     - 0 to 2.0
     - 2,970
   * - ``reg_``, ``reg_rst_n``
     - ``reg_clk``
     - shift
     - 0 to 2.0
     - 0 to 2.0
     - 7,970
   * - ``scan_in``, ``scan_out`` bits 0 to 43
     - ``clk``
     - func, mbist
     - 0 to 0.10
     - 0 to 0.10
     - 870
   * - ``scan_in``, ``scan_out`` bit 44
     - ``reg_clk``
     - func, mbist
     - 0 to 0.10
     - 0 to 0.10
     - 4,870
   * - ``scan_in``, ``scan_out`` bits 0 to 43, ``scan_en``, ``rst_n``
     - ``clk``
     - shift
     - 0 to 4.0
     - 0 to 4.0
     - 5,970
   * - ``scan_in``, ``scan_out`` bit 44
     - ``reg_clk``
     - shift
     - 0 to 4.0
     - 0 to 4.0
     - 5,970
   * - ``rst_n``, ``reg_rst_n``
     - own clock
     - func, mbist
     - 0, with a bound of 1.0
     - 
     - no hold check
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - 
     - func, mbist
     - held constant
     - 
     - 
   * - ``test_mode``, ``bist_mode``
     - 
     - shift
     - held constant
     - 
     - 

The ``wr_`` and ``axi_`` budgets hold in ``shift`` too, where ``clk`` runs at 10 ns and leaves far more inside. The scan pins carry no data outside ``shift`` and keep a tenth of a core cycle there, so that every path stays constrained. Each reset pin is bounded from its own clock, counting the clock latency, and has no hold check outside ``shift``, because it is synchronized inside. In ``shift`` the tester drives both reset pins with the shift clock, through the test multiplexers that replace the synchronized resets, so they are timed like data there.

Paths between ``clk`` and ``reg_clk`` are bounded to 1.0 ns without clock latency and have no hold check. They are the register port's handshake, whose request and acknowledge levels each pass a two-flop synchronizer and whose fields are held while the level is high (Plan, section Registers and the register port crossing).

The binding budget is that of ``axi_wready``, whose worst path into the AXI master met setup by 64.3 ps at SS in release 1.0 (run top-23). In release 1.1 the top's worst path is internal, into the watermark's fill register (+35.7 ps, run eco-1), and every port keeps more margin.

Slice
~~~~~

One set of budgets holds for all eight placements. Every signal across the slice boundary runs from a register on one side to a register on the other, with only wire and buffers between, and both registers see the same mean clock arrival because the top's tree advances each slice's clock pin by the slice's insertion delay (Clocks, above). The cycle is therefore split in two. The top's side, from its launching register through the wire to the slice pin, takes 0.50 ns, and the slice keeps the rest.

.. list-table::
   :header-rows: 1

   * - slice ports
     - delay (ns)
     - derivation
   * - inputs, maximum
     - 0.50
     - the top's clock to output and wire, half of the 1.0 ns cycle. The slice keeps the other half, less the 30 ps of uncertainty, for its wire and the capture register's setup.
   * - inputs, minimum
     - 0.05
     - the top's shortest clock to output, for hold at the slice's input registers
   * - outputs, maximum
     - 0.50
     - the wire to the top's capture register and its setup. The slice keeps 470 ps from its clock's mean arrival to the pin.
   * - outputs, minimum
     - 0
     - the top's capture register needs no hold beyond the clock's mean arrival

The budgets are the same in every mode and are given against the mean clock arrival at the slice's port registers. The slice's constraints use ``BUFx4_ASAP7_75t_R`` on every input and a load of 5 fF. Flat timing of both levels on the routed layout meets every boundary and every path (``make flat-timing``, run top-27): setup +27.5 ps at SS and hold +2.3 ps at FF.

.. list-table::
   :header-rows: 1

   * - boundary
     - setup at SS (ps)
     - hold at FF (ps)
   * - into the slices
     - +123.4
     - +25.8
   * - out of the slices
     - +79.8
     - +31.9

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/``. The timing views and extractions come at three corners, SS (0.63 V, 100 C), TT and FF. The top's Liberty views are written from the functional constraints less their port drivers, one corner to a session.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - rests on
   * - layout
     - ``sirente_dtu.gds``, ``dtu_slice.gds``
     - the routed layout of each level, merged with the kit's cells and, in the top, the slice's layout. The SRAM macros have no layout in the kit and stay empty cells named ``fakeram7_64x256``.
   * - abstract
     - ``sirente_dtu.lef``, ``dtu_slice.lef``
     - the routed layout's pins, supply straps and blockages
   * - timing
     - ``sirente_dtu_SS.lib``, ``_TT.lib``, ``_FF.lib``, and the same for ``dtu_slice``
     - the extracted layout at each corner, with the slices timed by their own views
   * - netlist
     - ``sirente_dtu.v``
     - the top's routed netlist followed by the slice's, whose module serves all eight placements
   * - parasitics
     - ``sirente_dtu_SS.spef``, ``_TT.spef``, ``_FF.spef``, and the same for ``dtu_slice``
     - the routed extraction of each level at each corner. One set of RC rules serves every corner.
   * - constraints
     - ``sirente_dtu_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - the constraints of each mode, with the port budgets above taken at the routed top's mean clock arrival

The SRAM macro has one timing corner only (218 ps from clock to ``rd_out``, 50 ps of setup and hold), which every corner of the flow uses, derated by 10 % in place of the 5 % of the cells. Every figure on a path through an SRAM, every slice view and every top view that includes such a path is therefore an estimate.

Crosstalk
---------

The views carry no crosstalk. Their timing reads every coupling of the extraction as ground, as the sign-off command does, and the project judges crosstalk with its own check (specification, section Crosstalk). That check fails at both levels in release 1.4. With neighbours counted in the layout tool's model, the top's setup reads -416.1 ps at SS and its hold -41.5 ps, and 4,690 of its nets are over their glitch margin (run xt-1). An integrator who signs off crosstalk at the chip level should expect the same misses inside the block.

The top's abstract blocks every layer from M1 to M9 over the whole die, so no wire of the chip may be laid over the block. The block's pins are on its edges, and a wire that an integrator lays beside a pin, outside the block, couples only with that pin's own wire, which the top's extraction ends at the edge. The screen bounded the coupling of the wire inside each slice pin, which the top reads through the slice's abstract, and added it to the top's nets. The glitch margins, 25 % of VDD at data inputs and 15 % at clock-class inputs, come from the kit's cell netlists in circuit simulation. Nothing changes at the pins or in the budgets.

Sustained rate
--------------

The rate of writes that the block sustains, and the traffic for which it holds, are given in the Interface document, section Sustained rate. The block takes one write a cycle while at most a fifth of the victims in a full cache are bitmap records, and above that it takes writes at the rate of the log path, with ``wr_ready`` held low and no write lost.

Release 1.1
-----------

Release 1.1 adds the log ring's fill watermark (Interface, section Fill watermark). For the integrator it brings no new pin and no change of any pin, budget or mode. Software gets one register, ``RING_WATERMARK`` at 0x0058, and two bits, ``STATUS.RING_ABOVE_WATERMARK`` (bit 7) and ``EVENTS.RING_WATERMARK`` (bit 3). In release 1.0 the address is unmapped and the two bits read 0, so a driver can tell the releases apart by writing ``RING_WATERMARK`` and reading it back.

The top carries the change as a functional ECO on the routed layout of release 1.0. Every cell of release 1.0 stands where it stood, with its own name and size, and the slice is unchanged, with its layout, abstract and timing views equal to release 1.0's, by digests of the release runs' files. The new logic takes free sites beside the register block and the AXI master, and the nets that it touches are routed again. The abstract's pins, outline and supply straps are those of release 1.0, so a floorplan built around release 1.0 takes release 1.1 as it is. The timing views, netlist, extraction and layout must be taken again from the release 1.1 hand-off. The watermark's flip-flops are scan cells on one of the top's ``clk`` chains, whose length the test pin description gives.

Release 1.2
-----------

Release 1.2 is a new base of both levels with release 1.1's function, built again from synthesis for less power. The Interface, the pins, their places, the outline, the supply straps and every port budget are those of release 1.1, so a floorplan built around release 1.1 takes release 1.2 as it is, and software sees no change. One pin's timing changed with release 1.2: ``reg_ack`` is the acknowledge flop ANDed with the register port's synchronized reset, so it is low from the second ``reg_clk`` edge after ``reg_rst_n`` falls (Interface, section Register port), and it leaves the block through one gate after its flop. Every view must be taken again from the release 1.2 hand-off: the layouts, the netlist, the extraction and the timing views all differ, because every cell was placed and every net routed anew.

The clock trees of both levels were built again of cells sized by load. The slice's insertion delay in its timing view is 265.8 ps at SS and 138.6 ps at FF (run slice-9), and the top's tree reaches each slice's clock pin early by that delay, so an integrator who times the slices from their views must take the release 1.2 views with the release 1.2 top. The top's mean insertion delay at its registers is 496.0 ps at SS (run top-27), and the port budgets stay referred to that mean, so a register outside the block keeps the budgets that release 1.1 gave it.

The top holds 16 clusters of spare cells, 352 cells and 32 tie cells, for changes in the metal layers alone (Later changes, below). Their flops are on no scan chain, so the chain lengths of the test pin description leave them out.

Release 1.3
-----------

Release 1.3 adds ``EVENTS.RING_FULL`` (bit 4, W1C; Interface, section Ring-full event), which records a ring that filled and held back the log path even where it drained again between two reads of ``STATUS``. It brings no new pin and no change of any pin, budget, mode or other register. In releases 1.2 and earlier the bit reads 0.

The change is made in the metal and via layers alone, on the routed top of release 1.2, with 16 of its spare gates and 2 of its spare flops. Every cell of release 1.2, fill and spare cells included, keeps its master, name and place, and the base layers of the layout are release 1.2's, as the sign-off command's ``frozen`` check shows. The slice is release 1.2's, and its layout and views are those of the release 1.2 hand-off. Only M2 to M7 and the vias V1 to V6 change: M1 and the power grid's M8 and M9, with V7 to V9, are those of release 1.2. A mask set of release 1.2 is therefore reused for every base layer and for M1, M8, M9 and their vias, and the top's netlist, extraction, timing views and GDS must be taken again from the release 1.3 hand-off. The abstract's pins, outline and supply straps are release 1.2's.

The two used spare flops keep their spare names in the layout and the netlist: ``spare_05_sdfhx1_0`` holds ``u_registers.ring_full_event`` on the ungated core clock, and ``spare_04_sdfhx1_0`` holds ``u_axi_master.room_stale`` on the AXI master's gated clock. Both are scan cells, each stitched into a different ``clk`` chain of 660 flops, which then holds 661 (test pin description). The spare cells used and left are:

.. list-table:: Spare cells of the release 1.3 top
   :header-rows: 1

   * - cluster
     - used
     - left
   * - ``spare_04``
     - 3 ``NAND2x1``, 1 ``NOR2x1``, 1 ``INVx2``, 1 ``SDFHx1``
     - 1 ``NAND2x1``, 3 ``NOR2x1``, 3 ``INVx2``, 2 ``AOI22x1``, 2 ``OAI22x1``, 2 ``AO22x1``, 2 ``BUFx4``, 1 ``SDFHx1``
   * - ``spare_05``
     - 4 ``NAND2x1``, 1 ``NOR2x1``, 4 ``INVx2``, 1 ``AO22x1``, 1 ``SDFHx1``
     - 3 ``NOR2x1``, 2 ``AOI22x1``, 2 ``OAI22x1``, 1 ``AO22x1``, 2 ``BUFx4``, 1 ``SDFHx1``
   * - ``spare_06``
     - 1 ``NAND2x1``
     - 3 ``NAND2x1`` and every other cell of the cluster
   * - the other 13 clusters
     - none
     - all 22 cells each

That leaves 334 of the 352 spare cells for later changes, but the register block at the west end of the north margin has no cluster within 45 um. The nearest, ``spare_04`` and ``spare_05``, now hold one free ``SDFHx1`` each, one free ``NAND2x1`` between them and no free ``INVx2`` in ``spare_05``, so a later change there takes gates of the kinds that are left, or clusters farther away.

Release 1.4
-----------

Release 1.4 is a new layout of the top with release 1.3's function, ``EVENTS.RING_FULL`` among it, in its RTL. Nothing changes at the pins, their order, the outline, the supply straps, the modes or the budgets of the top or the slice, and the slice's layout and views are release 1.2's, equal to them by digest. The top's netlist, extraction, timing views, abstract and GDS are new and must be taken from the release 1.4 hand-off, and every layer of the top's GDS changes. The top's repair buffers fell from 16,536 to 8,016 and its standard-cell area from 9,155.9 to 8,289.3 um2, and ``scan_en`` and ``test_mode`` now run as trunks of 26 repeaters (``repeater_*``) through banks at the ends and junctions of the central channel and at the middle of the north and south margins. An integrator who times the block from its views sees the top's setup margin of +20.5 ps at SS and hold margin of +1.6 ps at FF.

The two spare flops that release 1.3 used are ordinary registers of release 1.4, and the 16 clusters were placed again where the new top's logic stands, with the same kinds and counts (352 spare cells and 32 ties), none within 10 um of a repeater bank:

.. list-table:: Spare clusters of the release 1.4 top (run top-34)
   :header-rows: 1

   * - region
     - clusters
     - logic beside them
   * - south margin
     - 4 (``spare_00``, ``02``, ``08``, ``12``)
     - the dispatch queues
   * - central channel
     - 4 (``spare_01``, ``03``, ``09``, ``13``)
     - the eviction buffers
   * - vertical channels
     - 4 (``spare_06``, ``07``, ``11``, ``14``)
     - the AXI master at the north ends of the channels, and the column 2 arbiter
   * - north margin
     - 2 (``spare_05``, ``10``)
     - the AXI master
   * - west end
     - 1 (``spare_04``)
     - the register block and the AXI master's ring registers
   * - east end
     - 1 (``spare_15``)
     - the AXI master's eastern beats and the column 3 merge

Later changes
-------------

From release 1.2 the top holds spare cells, so that a later change of its logic can be made in the metal layers alone, with every cell of the base in place. Releases 1.0 and 1.1 hold none, so a change on them needs new cells in free sites, as release 1.1's ECO did.

The spares stand in clusters. Every cell of a cluster is RVT, and each input is tied through one of the cluster's two tie cells. The outputs are open.

.. list-table::
   :header-rows: 1

   * - cell
     - in each cluster
     - input tied to
     - use
   * - ``NAND2x1_ASAP7_75t_R``
     - 4
     - ``TIELOx1``
     - gates
   * - ``NOR2x1_ASAP7_75t_R``
     - 4
     - ``TIEHIx1``
     - gates
   * - ``INVx2_ASAP7_75t_R``
     - 4
     - ``TIELOx1``
     - inversion, and a multiplexer's select
   * - ``AOI22x1_ASAP7_75t_R``
     - 2
     - ``TIELOx1``
     - gates
   * - ``OAI22x1_ASAP7_75t_R``
     - 2
     - ``TIEHIx1``
     - gates
   * - ``AO22x1_ASAP7_75t_R``
     - 2
     - ``TIELOx1``
     - a 2-input multiplexer, with a spare inverter on its select
   * - ``BUFx4_ASAP7_75t_R``
     - 2
     - ``TIELOx1``
     - rebuffering
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - ``TIELOx1``, on every input and the clock
     - a register, in a chain or not
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - 
     - the cluster's ties

The kit has no 2-input multiplexer, so the two ``AO22x1`` cells stand in for the two that a cluster would otherwise hold. The NOR and OAI inputs are tied high and all others low, so that every spare gate holds a series stack off and leaks least.

The flow makes one cluster for every 2,000 cells of the top's own logic, counted after global placement without the buffers that the placement adds. The release 1.2 base (run top-27, the release run's ``spares.txt``) holds 16 clusters for its 32,520 cells, which is 352 spare cells and 32 tie cells. They take 44.8 um2, 0.5 % of the top's standard-cell area, and their leakage at SS is 0.46 uW in the idle window, against 2.60 mW for the whole design. The power breakdown (``make power-breakdown``) gives them a class of their own, ``spare``.

The clusters are placed after the scan chains are stitched. The top's logic is cut into parts of equal count, one a cluster, and each cluster stands on the cell of its part nearest the part's centre where a trial global route leaves room on every routing layer in every gcell within 2.5 um, at least 20 um from the other clusters. Detailed placement then legalizes the cluster's cells around that point. Every cluster of the release 1.2 base found such a place. The clusters therefore follow the logic that they serve.

.. list-table:: Spare clusters of the release 1.2 base (run top-27)
   :header-rows: 1

   * - region
     - clusters
     - logic beside them
   * - south margin
     - 4 (``spare_00``, ``02``, ``08``, ``12``)
     - the dispatch queues
   * - central channel
     - 3 (``spare_01``, ``03``, ``13``)
     - the eviction buffers
   * - vertical channels
     - 5 (``spare_06``, ``07``, ``09``, ``11``, ``14``)
     - the AXI master and the column merges at their north ends, the eviction buffers in the middle
   * - north margin
     - 4 (``spare_04``, ``05``, ``10``, ``15``)
     - the register block, the AXI master's ring registers and the ingest's function mask at the west end, the AXI master elsewhere

Each cluster's place is written by the placement to ``build/sirente_dtu/spares.txt``. The spare cells are named ``spare_NN_*``, where NN is the cluster, and every step of the flow after their placement keeps them from sizing, buffering and removal. The clock pin of each spare flop is tied low, so the clock tree builder leaves it alone, and its scan input and scan enable are tied low too. The scan stitch leaves out cells of that name. The floorplan check, the shift simulation, the power breakdown and the chain table of the test pin description leave out free spares, those whose inputs are all on their cluster's tie nets and whose output drives nothing, and take a used spare as logic. The floorplan check fails if a chain holds a free spare flop, or if a used one is on no chain. The equivalence proof of the placed top pairs its registers with those of the synthesized netlist by name, and the spare flops, which have no partner and drive nothing, take no part in it.

A metal-only change uses a spare cell as follows.

Release 1.3 was made by this procedure, which ``make eco-edit``, ``eco-equivalence`` and ``eco-layout`` script in commit ae40dfa.

#. Synthesize the changed RTL with the release's settings. From each new register, and from each register whose next state reads one, walk back through the resynthesized logic to nets that the routed release already computes, and map the logic left between them onto the spare kinds alone. A register that reads a new one keeps its release logic and takes an OR term, where that holds over every assignment of the walk's ends.
#. Take the inputs that each mapped cell needs off the cluster's tie net, connect them to the new signals, and connect the output. Unused inputs stay tied. Choose the clusters for the least wire, and keep the cells that feed one release register in one cluster, because a spare x1 gate that drives a wire between clusters is slow.
#. Keep every spare cell's name. The sign-off command's ``frozen`` check counts cells by name, so a renamed spare counts as one cell removed and one added, and the project's checks tell a used spare from a free one by its connections. The equivalence proof pairs each used spare flop with its register by renaming it in the proof's own copy of the netlist.
#. For a spare flop, join its clock pin to the leaf of the tree that clocks the registers beside it in the resynthesized netlist, and stitch it into a chain of its clock between two neighbours on that same leaf, so that the scan hops in and out of it see no skew. Put each new flop into a different chain of the shortest length, so that the chains of a clock stay within one flop of each other. Join its scan enable to the neighbours' ``scan_en`` net.
#. Route only the changed nets, incrementally, on the layers that the change may use, and add no cell, not even a buffer: a path that needs delay or drive takes a spare buffer.

The slice holds no spare cells. Its utilization is fixed at 52 % of its core by the specification, and a change inside a slice hardens the partition again, which all eight placements share.

Open items
----------

Release 1.4 passes every check of the sign-off command at both levels and every project check. The sign-off command judges no crosstalk, and the project's crosstalk check fails at both levels (section Crosstalk). The item open in the sign-off command's terms is the top's global route, which leaves 1 track over in 1 gcell, at the corner where ``u_slice2``, the channel between columns 2 and 3 and the north margin meet. The detailed route closes it with no violation, and the item stands in the pending list of the sign-off configuration with its figure and the attempts made on it.
