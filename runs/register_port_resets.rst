The register port's own reset swept over an access, and the power windows of main's RTL (runs stim-2, sweep-2)
================================================================================================================

Two flops of the register port passed every run of the bench at commit e9c3daf with their ``reg_rst_n`` reset taken
out. ``ack_pulse`` is set at the edge where the port sees the acknowledge come back from the ``clk`` domain, and the
port's flops take ``reg_rst_n`` through its synchronizer, three edges after the pin falls. A fall in the one cycle
before the acknowledge edge therefore lets ``ack_pulse`` be set and then keep its 1 through the reset. ``reg_ack``
rises again two edges after the release, with ``reg_rdata`` 0, and a request presented in the first cycle after the
release would take it as its answer before it is performed. ``request_in`` holds ``reg_req`` as sampled. A requester
that keeps ``reg_req`` high until the port's flops see the reset leaves it at 1, and the port starts a request from
whatever fields the idle pins carry at its first edge out of reset. The Interface (section Clocks and resets and the
register port's table) gives no ``reg_ack`` for an abandoned request, none from the second ``reg_clk`` edge after
``reg_rst_n`` falls until the second after it rises, and each request completed exactly once.

The ``reset_reg`` test dropped ``reg_rst_n`` twice, once 3 ``reg_clk`` edges after posting a write and once with the
port idle. Neither falls in the cycle before an acknowledge edge, and the bench's requester drops ``reg_req`` at the
first ``reg_clk`` edge that sees ``reg_rst_n`` low, two edges before the port's flops see the reset, so ``request_in``
was already 0. The test now drives the register pins itself for three more cases (Plan, section Resets and mode
changes). A read of ``ID`` and then a write of ``FUNC_MASK7`` see ``reg_rst_n`` fall after each ``reg_clk`` edge of
the access in turn, and a write of ``FUNC_MASK7`` is held into the reset and dropped at each edge from the second
after the fall up to the release, with a write of ``FUNC_MASK6`` on the idle pins. No RTL was changed, and the earlier
cases stand.

Both faults are kept as planted faults of the top's sign-off configuration (``ack_pulse_reset`` and
``request_in_reset``), which must fail the bench. The first lines that each gives in the bench's Verilator build::

   BENCH FAIL reset_reg: read of ID, reg_rst_n falling after reg_clk edge 4 of the request: reg_ack 1 from edge 11,
   2 edges after the release, with reg_rdata 0x00000000, expected none from edge 6, the second after the fall

   BENCH FAIL reset_reg: write of FUNC_MASK7 held to reg_clk edge 3 of the request, reg_rst_n falling after edge 1:
   reg_ack 1 from edge 16, 7 edges after the release, with reg_rdata 0x00000000, expected none from edge 3, the
   second after the fall

On the unchanged RTL the access is answered at edge 6. A fall after edges 0 to 4 abandons it, one after edge 5 leaves
it answered at the first edge after the fall, and one after edge 6 comes after the answer. The ``ack_pulse`` fault
shows at the fall after edge 4 alone, in the read sweep and in the write sweep, and with it ``reg_ack`` stays high
from edge 11 on, because the port's clock gate closes once the port is idle. The ``request_in`` fault shows at every
drop edge from 3 to 9, and ``FUNC_MASK6`` then reads the idle pins' value. A third port fault, ``reg_ack`` without
the synchronized reset term, also passed the earlier bench and fails the new read sweep at the fall after edge 4.
The cases pass on the RTL with seeds 2, 5 and 7 and with ``clk`` periods of 0.8, 0.93, 1.1, 1.3 and 1.7 ns, which move
the phase of the two clocks. Those runs were made outside the sign-off configuration and are not repeated by it.

.. list-table::
   :header-rows: 1

   * - run ``reset_reg+rearm_full``, seed 1
     - before (e9c3daf)
     - after (a7bd5e2)
   * - resets of ``reg_rst_n``
     - 2
     - 23
   * - cycles, Verilator
     - 33,589
     - 38,444
   * - cycles, four-state simulator
     - 34,139
     - 38,269
   * - ``ack_pulse`` without its reset
     - passes
     - fails at the fall after edge 4
   * - ``request_in`` without its reset
     - passes
     - fails at every drop edge

Most of the growth of the whole run comes from ``rearm_full``, whose random draws start later in the bench's one
generator. The ``reset_reg`` part alone grew from 7,569 to 12,169 cycles. The ``workload`` run's output and cycle
count and the logs of the other ten runs are unchanged in both simulators.

Power windows and port activity
-------------------------------

Since the record-rate mend (commit c943af6), the closed-loop workload ends 240 cycles sooner on main. The power check
still measured full load in the window that release 1.1's run derived (31,119.5 to 45,173.5 ns), which on main holds
125 cycles after the workload's last busy cycle, and ``workload-windows`` and ``port-activity`` failed against
release 1.1's windows and release 1.2's port activity. Main's bench on release 1.4's RTL had given both references
back (run stim-1), so the bench's draws were unchanged. Run stim-2 is ``make stimulus-record`` at commit a7bd5e2,
which records both references again from the RTL trace of the workload run of that commit's bench on its RTL and
names the commit in each file. The idle window is the same. ``make stimulus-bad``, with one random draw added to the
bench's bring-up, still fails both checks::

   FAIL full window: 31154.5 to 44930.5 ns, not the fixed 31119.5 to 45048.5 ns
   FAIL idle window: 94.5 to 674.5 ns, not the fixed 94.5 to 629.5 ns
   11 passed, 21 failed

.. list-table::
   :header-rows: 1

   * - figure, layouts slice-13 and top-51
     - release 1.1's windows (run sweep-1)
     - main's windows (run sweep-2)
   * - full-load window
     - 31,119.5 to 45,173.5 ns, 14,054 cycles
     - 31,119.5 to 45,048.5 ns, 13,929 cycles
   * - idle window
     - 94.5 to 629.5 ns, 535 cycles
     - the same
   * - standard-cell power at full load, SS and TT
     - 20.40 and 24.80 mW
     - 20.40 and 24.80 mW
   * - standard-cell power idle, SS
     - 2.45 mW, 12.0 %
     - 2.45 mW, 12.0 %
   * - ``workload-windows``, ``port-activity``
     - fail (pending)
     - pass, 4 of 4 and 32 of 32

The figures are the same to two decimals, so that only the check's windows and references change. Run sweep-2 is
``make signoff`` of commit 104f116, on the build of runs mend-2 and sweep-1. The activity step ran again and gave the
same activity, so nothing was synthesized or laid out again. Both levels end in SIGNOFF PASS, and 1 of 33 project
steps fails, ``crosstalk`` (``signoff/pending``). The new cases pass on the synthesized and routed netlists of both
levels' configurations from three random starts and from all ones, and the top's fault check catches 7 of 7 planted
faults::

   PASS  faults       7 of 7 items passed, 130 s
   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sirente_dtu: 31 passed; not applicable: frozen, antenna, rebuilt
   1 of 33 steps failed

Coverage stays at 100 % of lines and branches, mutants at 100 % at the top and 29 of 30 in the slice (the FIFO
``busy`` survivor), and the timing, area and IR figures are those of run mend-1.

Not caught or not run
---------------------

- A requester that changes its fields in the same edge as it drops ``reg_req`` at the first edge after
  ``reg_rst_n`` falls. The port takes the fields one edge after it takes ``reg_req``, so with the fall after edge 0
  it performs the write on the idle pins (``FUNC_MASK6``), which was never requested. A first draft of the read sweep
  did this and failed there alone. The Interface requires the fields to be held with ``reg_req`` until ``reg_ack``
  and does not say what a requester may do with them while ``reg_rst_n`` is low, so the committed cases hold the
  fields until the release, and the case is open in the Interface.
- ``reg_rdata`` without its reset passes every run, because the Interface defines it only with ``reg_ack``.
- The sweeps run at the bench's one phase of ``reg_clk`` against ``clk`` in the sign-off configuration; other phases
  were tried only in the runs named above.
