Test pins, scan and memory BIST
===============================

Sirente-DTU is tested through scan chains, which hold every flop but a few in the synchronizers, and through a memory BIST controller in the top that runs a March test on all 24 SRAM macros at once. Both are reached from pins on the west edge. Figures come from runs slice-10 and eco-5 (release 1.3) unless they name another run, and the chain table is generated from the routed netlists of release 1.3 by ``make doc-tables-eco`` (commit ae40dfa).

Test pins
---------

The values are those that each mode requires. How each mode is entered and left is given in Integration, section Modes.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - clock
     - func
     - shift
     - mbist
   * - ``test_mode``
     - in
     - 1
     - none, static
     - 0
     - 1
     - 0
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 0
     - 1
     - 0
   * - ``bist_mode``
     - in
     - 1
     - none, static
     - 0
     - 0
     - 1
   * - ``scan_in[43:0]``
     - in
     - 44
     - ``clk``
     - any
     - chain data
     - any
   * - ``scan_in[44]``
     - in
     - 1
     - ``reg_clk``
     - any
     - chain data
     - any
   * - ``scan_out[43:0]``
     - out
     - 44
     - ``clk``
     - last flop of the chain
     - chain data
     - last flop of the chain
   * - ``scan_out[44]``
     - out
     - 1
     - ``reg_clk``
     - last flop of the chain
     - chain data
     - last flop of the chain
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 1 in operation
     - 0 (driven with the shift clock)
     - released to start the test
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - 1 in operation
     - 0 (driven with the shift clock)
     - 1
   * - ``clk``
     - in
     - 1
     - 
     - 1.0 GHz
     - 100 MHz
     - 1.0 GHz
   * - ``reg_clk``
     - in
     - 1
     - 
     - 200 MHz
     - 100 MHz
     - 200 MHz

``test_mode`` makes every clock gate transparent through its test enable and replaces each synchronized reset by its pin, through a test multiplexer. ``bist_mode`` hands the macros to the collars, and no write is accepted while it is high. Each chain ends on a flop that the reset defines, so ``scan_out`` is known after a core reset in ``func`` and ``mbist``.

Scan
----

Every flop is an ``SDFHx1`` scan flop of the threshold voltage of the flop that it replaced, except the two flops of each reset synchronizer and the first stage of the register port's request and acknowledge synchronizers. These six flops in the top are in no chain, nor are the top's free spare flops, whose inputs and clock are tied low until a change uses them (Integration, section Later changes). A spare flop that a change uses is a scan cell on a chain like any other. Every chain stays in one clock domain and holds at most 1,500 flops. The slice's chains go straight to the top's scan pins, so slice s owns chains 3s to 3s + 2, and the top's own chains are 24 to 43 on ``clk`` and 44 on ``reg_clk``. A slice's chains are vertical strips of equal count with both ends near its port edge, and the top's ``clk`` chains are strips walked in rows. In release 1.1 the ECO stitched the 66 flops of the fill watermark into chain 24, which held 723 cells. Release 1.2 stitches every chain afresh with the watermark's flops among them, so the top's ``clk`` chains hold 660 or 661 cells, shorter than the slices' chains of 1,025 or 1,026 (run slice-13), which set the number of shift cycles. Release 1.3 stitches its two used spare flops into two of the 660-cell chains, chain 24 (``u_axi_master.room_stale`` in ``spare_04_sdfhx1_0``) and chain 26 (``u_registers.ring_full_event`` in ``spare_05_sdfhx1_0``), which then hold 661, so every ``clk`` chain of the top holds 660 or 661 cells.

.. include:: generated/scan_chains.rst

``SDFHx1`` has only an inverted output, so a chain of n flops delivers its input inverted n times. The table counts the buffers on each path, most of them for hold, and its polarity also counts any inverter among them.

Shift
~~~~~

Both clocks shift at 100 MHz. During shift ``test_mode`` and ``scan_en`` are held at 1 and ``bist_mode`` at 0. The shift simulation holds ``rst_n`` and ``reg_rst_n`` low and every functional input at 0, changes ``scan_in`` and samples ``scan_out`` 1 ns after the falling edge, and drives ``reg_clk`` from the same clock as ``clk``. The constraints of ``shift`` allow the tester up to 4.0 ns of input delay on ``scan_in``, ``scan_en`` and ``rst_n``, and leave it 4.0 ns of the cycle after ``scan_out`` (Integration, section Timing budgets).

``make scan-shift-slice scan-shift-top`` shifts a walking one, a walking zero and a random load through every chain of the placed netlists and reads every cell on the way, which checks each chain's length, order and polarity. All 45 chains passed on the placed netlists of runs slice-7 and top-23. Release 1.1 had only a routed top, so its ECO's shift run took the routed netlists of the ECO's top and the slice, with 10 ps on the flops' outputs in a copy of the kit's models so that the zero-delay clock tree could not let a flop take its neighbour's new value. All 45 chains passed there too, chain 24 with its 723 cells. Release 1.3 has only a routed top too, and its shift run (``make scan-shift-eco``) takes the routed netlists in the same way: all 45 chains pass with the two used spare flops in chains 24 and 26 (run eco-5).

The constraints time shift alone. A capture cycle, with ``scan_en`` low and ``test_mode`` high, is covered by no mode of its own.

Memory BIST
-----------

One controller in the top runs March C- on all 24 macros at once. It issues one operation a cycle on a registered ``bist_`` bus with one register per slice, so every slice sees each operation in the same cycle. Each slice registers the bus at its port and shares the registered expected pattern among its three collars. A collar multiplexes the macro's ``ce``, ``we``, ``addr`` and ``wd`` between the lookup logic and the bus, and compares ``rd_out`` one cycle after the read against the expected pattern. A mismatch sets the collar's sticky fail flag, which ``bist_clear`` clears. The read data is not multiplexed, so no collar logic stands in the functional read path.

March test
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations on each row
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

That is ten operations a row over 64 rows. The six elements run twice, first with a solid background and then with a checkerboard, so a test issues 1,280 operations. ``bist_pattern`` carries the background in bit 0 (1 for the checkerboard) and the March value in bit 1, and bit j of row a is written and expected as::

   bit j = bist_pattern[1] ^ (bist_pattern[0] & (j[0] ^ a[0]))

Start and done
~~~~~~~~~~~~~~

In ``mbist`` mode the test starts by itself once the core reset has been released and the slices have cleared their summaries. The clear runs as usual, but the collars hold the macro inputs, so its writes do not reach the macros. A write of 1 to ``BIST_CONTROL.START`` runs the test again, and is ignored outside ``mbist`` mode or while a test runs. Each test begins with one cycle of ``bist_clear``, which also clears the fail map.

``BIST_STATUS.BUSY`` and ``STATUS.BIST_BUSY`` are set while a test runs. The controller waits 16 cycles after the last operation for the last compares to settle, then takes the fail map and sets ``BIST_STATUS.DONE``.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - reset synchronizer, the top's registered reset and the slice's registered reset
     - about 4
   * - summary clear, one row a cycle
     - 64
   * - clear done to the controller's start
     - about 3
   * - ``bist_clear``
     - 1
   * - March C-, 10 x 64 x 2 operations
     - 1,280
   * - settling of the last compares
     - 16
   * - total
     - about 1,370

The limit is 5,000 cycles. The bench's ``mbist`` run measured 1,433 cycles from the release of the core reset to the first ``BIST_STATUS`` read that shows ``DONE`` (RTL, and the routed netlists of run top-23). That count includes the register port's read and is an upper bound, with a resolution of about one register access.

Fail map
~~~~~~~~

Macro k of slice s has index 3s + k. ``BIST_FAIL_MAP`` holds one bit for each index, ``BIST_STATUS.FAIL`` is set when any bit is, and ``BIST_STATUS[12:8]`` gives the lowest failing index, or 31 when none fails.

.. list-table::
   :header-rows: 1

   * - k
     - macro
     - instance in slice s
   * - 0
     - summary
     - ``u_slice<s>.u_summary.u_macro``
   * - 1
     - ``bitmap_lo``
     - ``u_slice<s>.u_bitmap_lo.u_macro``
   * - 2
     - ``bitmap_hi``
     - ``u_slice<s>.u_bitmap_hi.u_macro``

For example, the bench's ``mbist_fault`` run (seed 1, on the RTL and on the routed netlists of run top-23) made bit 207 of row 52 of ``u_slice4.u_bitmap_lo.u_macro`` stuck at 0. That macro has index 3 x 4 + 1 = 13, and the bench read ``BIST_STATUS`` as 0x00000D03 and ``BIST_FAIL_MAP`` as 0x00002000, as it expected.

A core reset must follow every test before functional use, because the summaries then hold test patterns.

Running the test in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The March test runs in the top's bench as the tests ``+test=mbist``, on fault-free macros, and ``+test=mbist_fault``, which makes one random bit of one random macro stuck and checks that the fail map and ``BIST_STATUS`` name that macro. Both then run a second test through ``BIST_CONTROL.START``, check that no write was accepted, and return to functional use after a core reset. The sign-off command builds the bench and runs every test::

   signoff run signoff/sirente_dtu.toml --only bench --out build/so_bench

Each test's log is ``build/so_bench/bench/run.test=<test>.log``. The ``mbist`` log gives the cycle count as ``FIGURE bist_cycles``, and the ``mbist_fault`` log names the injected fault. Once the bench is built, it runs one test alone, and ``+seed`` chooses another fault::

   build/so_bench/bench/obj/bench +test=mbist_fault +seed=3 +period_ns=1

With seed 3 the bench made bit 140 of row 35 of ``u_slice6.u_bitmap_hi.u_macro`` stuck at 1, found it as index 20 and ended in ``BENCH PASS``.
