A core reset swept over a held register access (runs mend-2, sweep-1)
=====================================================================

The register block's ``access_done`` flop with its core reset taken out passed every run of the bench at commit
785c7bf. The flop is high for one ``clk`` cycle at the end of each access, and the register port clears its busy
state and raises its acknowledge level when it sees it. Without the reset, a core reset that takes hold in that one
cycle leaves the flop high until the first edge after the release. At that edge the port raises the acknowledge level
for the request that is still held, and ``read_hold`` has taken ``access_rdata``'s reset value. ``reg_ack`` then comes
6 ``reg_clk`` edges after ``rst_n`` falls, before the summary clear has finished, with a read returning 0 and a write
that the reset undid and that is never performed again. The Interface (section Clocks and resets) gives no
acknowledge between the 4 ``reg_clk`` edges after the fall and the end of the clear, and asks for the held request to
be performed after the clear.

The ``reset_access`` test held its access through a reset that fell 19 to 23 cycles after ``reg_req`` rose, counted
as in the sweep below. Each of these resets takes hold after the acknowledge has entered the ``reg_clk``
synchronizer, so all 20 held accesses were answered at their usual time and the reset never took hold in
``access_done``'s cycle. The test now sweeps the reset over every ``clk`` cycle of one held read of ``ID`` and one
held write of ``FUNC_MASK1`` (Plan, section Resets and mode changes), and checks each acknowledge's time against the Interface's rule
and its data or effect. The earlier cases stand unchanged. No RTL was changed.

The mutant is kept as a planted fault of the top's sign-off configuration (``access_done_reset``), which must fail
the bench. In run sweep-1 the sign-off command's fault check reported it caught::

   caught by bench:run/test=reset_core+reset_access: BENCH FAIL reset_access: read of ID held with rst_n falling 14
   clk cycles after reg_req: reg_ack 6 reg_clk edges after the fall and before wr_ready rose, expected within 4 edges
   or after the clear

On the unchanged RTL the run prints::

   held read of ID, rst_n 1 to 35 clk cycles after reg_req: 17 answered after the clear, 17 within 4 reg_clk edges of the fall, 1 before it
   held write of FUNC_MASK1, rst_n 1 to 35 clk cycles after reg_req: 17 answered after the clear, 17 within 4 reg_clk edges of the fall, 1 before it

Delay 14 is the only one at which the mutant shows. With the read sweep left out of a scratch copy, the write sweep
failed there with the same message.

.. list-table::
   :header-rows: 1

   * - run ``reset_core+reset_access``
     - before (785c7bf)
     - after
   * - held-access resets
     - 20
     - 90
   * - cycles
     - 27,144
     - 36,714
   * - wall time, RTL
     - 0.91 to 1.03 s
     - 1.28 to 1.35 s
   * - ``access_done`` without its reset
     - passes
     - fails at delay 14

Run mend-2 is ``make signoff`` of 785c7bf from an empty build folder on a replaced machine. The slice equals the slice
of run slice-13 by digest, both levels end in SIGNOFF PASS, and 3 of 33 steps fail, as in run mend-1 (``crosstalk``,
``workload-windows``, ``port-activity``, ``signoff/pending``). Run sweep-1 is ``make signoff`` after the bench change,
on mend-2's build. The bench change reran the workload's activity but left it unchanged, so nothing was synthesized or
laid out again. Both levels end in SIGNOFF PASS again. The new cases pass on the synthesized and routed netlists
from three random starts and from all ones. Coverage stays at 100 %, mutants at 100 % at the top and 29 of 30 in
the slice (the FIFO ``busy`` survivor), and the top's fault check catches all 5 planted faults.

Not caught yet. One flop at a time, each reset assignment of the register block and the register port was taken out
and the ``reset_core+reset_access`` and ``reset_reg+rearm_full`` runs were simulated from an unknown start. The
other ten runs were not run on these copies. Without its reset, the port's ``access`` flop, ``bus_valid`` and
``read_stage`` are now caught by the sweep (delays 11, 12 and 13), and every earlier run passed on each of them.
Two still pass:

- ``request_in`` without ``reg_rst_n``. The bench drops ``reg_req`` at the first ``reg_clk`` edge that sees
  ``reg_rst_n`` low, two edges before the port's flops see the reset, so the flop is already 0.
- ``ack_pulse`` without ``reg_rst_n``. It shows only when ``reg_rst_n`` falls in the one cycle where ``ack_pulse`` is
  high, and no test sweeps ``reg_rst_n`` across an acknowledge.

The flops behind a reset valid bit (``bus_write``, ``bus_addr``, ``bus_wdata``, ``access_rdata``, the register
block's read data, ``access_write``, ``access_addr``, ``access_wdata``) and ``reg_rdata``, which the Interface defines
only with ``reg_ack``, cannot be seen at the ports without their resets. The bench's ``reg_clk`` edges fall 0.37 ns
after ``clk`` edges, so the boundary of the acknowledge window (delays 17 and 18) is tried at that one phase. Because
the sweep's next held read is of ``ID`` again, a second acknowledge for one held read would go unseen, and a write
performed twice leaves the same value.
