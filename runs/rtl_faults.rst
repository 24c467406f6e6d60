Three RTL faults and the layout that follows them (runs slice-13, top-50, top-51, mend-1)
=========================================================================================

Three faults of the RTL broke the Interface or the requirements on legal input. Each was mended at its cause, the
bench took a directed test of each, and both levels were laid out again from the changed RTL.

Register port across a core reset
---------------------------------

A core reset that falls just after the ``clk`` side has performed a held access clears the acknowledge level while it
crosses, so the ``reg_clk`` synchronizer passes a one-cycle ``ack_seen``. The port gave ``reg_ack`` for it, went back
to idle at the next edge, and there took ``request_in``, which still held the request just answered, as a new request
with whatever the idle pins carried. After the clear that phantom access was performed, and its acknowledge answered
the requester's next access, whose own fields were never taken. The release state now ends only once the port's own
acknowledge pulse has passed as well (commit 3e05ce2). A normal access keeps its timing, because the synchronized
acknowledge outlasts the pulse.

The test ``reset_access`` (run ``reset_core+reset_access``) holds a read of ``ID`` or ``CNT_WRITES``, drops ``rst_n``
18 to 22 cycles later for 6 to 12 cycles, then writes and reads back ``FUNC_MASK0``, with a write to another mask word
on the idle pins. On the RTL before the mend::

   BENCH FAIL reset_access: after the read of ID held through a core reset 18 cycles after its request, 10 cycles low:
   FUNC_MASK0 reads 0x00000000, expected 0xa5a5a5a5 under mask 0xffffffff

Re-arm with the ring exactly full
---------------------------------

In the log-lost state the AXI master registers its beat and spill grants under a rule that grants whatever the ring
room. At the edge where a re-arm takes effect the state ends, but grants registered at that edge still followed the
log-lost rule, so with the ring exactly full at the error the packer moved one beat into the restarted log. The fill
pointer then led ``RING_RD_PTR`` by the size plus one, which the ring room reads as a read pointer written ahead, that
is as an empty ring, and the master wrote up to two more rings of lines. No grant is now registered at the re-arm
edge (commit 72b0181). The other values registered under the log-lost rule were read through and are right once the
state ends: the fill and complete pointers and the open burst already stand at the restart line.

The test ``rearm_full`` (run ``reset_reg+rearm_full``) fills a ring of 64 lines exactly, answers the outstanding
bursts with SLVERR and writes ``REARM`` 100 to 500 cycles later, six times. On the RTL before the mend it failed in
the first or second episode of every seed tried::

   BENCH FAIL rearm_full: burst of lines 64 to 65 overwrites lines not yet consumed (read pointer 0)

One slice at full rate
----------------------

Hits inside the ranges of one slice, which write no macro, ran at 0.752 writes a cycle where the requirements ask for
one. Two causes were found, each in a trial. Every issued record held a 5-word reservation of the 16-word eviction
buffer until its write stage, so a fourth record could not issue behind three in flight (0.75 alone). The top held 4
record credits a slice while a credit returns 5 cycles after its record is sent (0.80 alone). Now a record returns the
unused part of its reservation at the edge where its decision performs, so only two reservations are live at an issue
behind a stream of hits, and the top holds 5 credits a slice with a five-entry record FIFO (commit c943af6). A deeper
eviction buffer was not taken, because four more 128-bit words would take the slice past its utilization of 52 % +- 2
in its fixed outline.

The test ``slice_rate`` (run ``pipeline+slice_rate``) fills 32 huge pages of one slice with the ranges 0 to 63 and then
sends 2,048 one-page writes into them with ``wr_valid`` held high::

   BENCH FAIL slice_rate: one slice took 0.7518 writes a cycle on records that write no macro, expected at least 0.98

After the mend it reads 1.0000 (``FIGURE writes_per_cycle_one_slice``). The workload's ``writes_per_cycle`` stays
1.000, ``writes_per_cycle_bitmap_quarter`` moves from 0.943 to 0.9443, and the rate envelope (run rate-2) reads
0.9998 at f = 1/5 against the limit of 0.999. Its unjudged point at f = 1/2 fell from 0.6476 to 0.6367.

Every bench run passes on the mended RTL at both levels. Mutants stay at 100 % in the top and 29 of 30 in the slice,
whose one survivor is the record FIFO's ``busy`` stuck at 0, as in every release; coverage stays at 100 % of lines and
branches. The new terms (the release state's pulse term and the re-arm edge in the grants' hold) were not in the
mutant draw.

Layout
------

The slice was laid out again (run slice-13). The fifth FIFO entry adds 38 flops a slice: cell area rose from 2,549.6
to 2,597.1 um2, utilization from 52.2 to 52.7 %, and the three chains from 1,012 to 1,025 and 1,026 flops. The
sign-off command reads setup +47.9 ps and hold +8.7 ps (slice-12: +55.3 and +9.5). ``runs/slice_digests.txt`` now
holds this slice's files, since it is no longer release 1.2's.

The first top on the new slice (run top-50) met setup (+14.1 ps) and hold (+6.2 ps) in the sign-off command's timing,
and its ``clk`` insertion at SS fell to 520.9 ps, under the bound of 539 ps, because the new slice's views move the
slice clock pins' targets. Two checks failed:

- The sign-off command's electrical check found 4 pins over the 320 ps slew limit at SS, all on one net: the fast ECO
  pass had put an HB1xp67 in front of three loads 80 um apart (hold22867, 377 ps). At FF, where that pass works, the
  net was within the limit. The restore pass, which works at SS, now repairs such slews before it reads the setup
  margin (commit f49d805). It resized that cell to a BUFx2, whose loads keep 87 ps of hold at FF.
- Flat timing read hold -5.0 ps at FF at the write record ports' ends (``wr_addr[39]`` into the skid buffer), where the
  top read +10.3 ps. Flat timing takes the port budgets' reference at the mean arrival over every register of ``clk``,
  the slices' among them, and at FF that mean lies about 15 ps earlier than the mean over the top's own registers, which
  the top's sessions take. The crosstalk padding had not padded these ends, because the setup at SS of their D pins was
  too small for its guard. The fast pass's hold repair now reads the ends launched from the ``clk`` input ports with
  20 ps more (``ECO_HOLD_PORT_ALLOWANCE``), and pads them on the ports' own branches.

Run top-51 is top-50's flow with both changes. The sign-off command reads setup +19.2 ps, hold +6.2 ps and no
electrical miss, and flat timing reads setup +12.8 ps (the padded ``wr_addr[41]`` end) and hold +6.2 ps.

The hold with neighbours counted did not hold up on the new layout (run xt-15). Flat timing with neighbours reads
-8.8 ps at FF at six write record ends into the skid buffer (``u_ingest.entry_addr[0][26]`` worst), whose quiet flat
slack of 9.5 ps the neighbours cut by 18.3 ps. The crosstalk padding leaves these ends, because their D pins' setup at
SS pays for no more delay (flat setup there is +12.8 ps after the port allowance). The top reads -2.0 ps at one end in
shift. Setup with neighbours counted reads -463.5 ps at the top, -33.5 ps in the slice and -322.3 ps flat, and 4,156
top nets and 842 slice nets are over their glitch margin. Crosstalk stays open (``signoff/pending``).

Clean-checkout sign-off (run mend-1)
------------------------------------

A clone of commit c8145f5 beside the specification's lock, with an empty home folder, ran ``make signoff``. The slice
equals run slice-13 by digest (7 of 7 files) and the top's final DEF and netlist equal run top-51's. Both levels end
in SIGNOFF PASS::

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sirente_dtu: 31 passed; not applicable: frozen, antenna, rebuilt
   3 of 33 steps failed

The three steps that fail are ``crosstalk`` and the two checks that hold the workload's stimulus to release 1.2's.
The five record credits and the earlier return of eviction space let the slices take the workload's records sooner,
and the workload run is a closed loop on ``wr_ready``, so it ends 240 cycles sooner::

   FAIL end: 48308.9 ns, not the fixed 48548.9 ns
   FAIL full window: 31119.5 to 45048.5 ns, not the fixed 31119.5 to 45173.5 ns

``port-activity`` reads 17 of 32 ports with other changes or another value sequence. Main's bench on release 1.4's
RTL (run stim-1, a worktree of main with ``rtl/`` of f116297) passes both, 4 of 4 windows and 32 of 32 ports, so the
bench's draws are unchanged and the difference comes from the RTL alone. The power checks still measure in the fixed
windows, and their full-load window now holds 125 cycles after the workload's last busy cycle. Both references stand
and both rows stay in ``signoff/pending``, because recording them again from main's RTL would replace release 1.1's
windows and release 1.2's activity as references.

``runs/rtl_faults_table.rst`` compares run mend-1's top with top-49, read from a rebuild of commit 4c1511b on this
machine (run xt-14r, whose top equals top-49 and xt-14 by digest), and is generated by ``make release-table``. The
hold class grew by 2,403 cells against release 1.4 and by none against top-49, the repair class shrank by 325, and the
buffer classes together hold 13,349 cells against the bound of 14,000. Idle power at SS rose from 2.32 to 2.45 mW
(12.0 % of full load). The ``clk`` insertion at SS fell from
552.9 to 520.7 ps, under the bound of 539 ps, so the row ``clk_insertion`` leaves the pending list.

CI on commit c8145f5 passed 35 of 36 steps. The slice's equivalence proof of its placed netlist against the RTL ended
without an answer, because the five-entry FIFO's read can pass the end of its array as the language sees it, and the
reference writes x there, which the job took as a value that the netlist must match. The job now takes such an x as
don't care and stops on any other x (commit 54739ce, tools README section Equivalence), and the proof reads EQUIVALENT.

Not run: ``make handoff``, ``signoff run --release`` and ``make model`` on main, since main is not a release.
