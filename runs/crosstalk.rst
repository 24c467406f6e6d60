Crosstalk: the first figures, the trials and the fixes in the top
=================================================================

The crosstalk check (``make crosstalk``, specification section Crosstalk) read release 1.4 and release 1.3 before any layout change. Run xt-1 is the check on the release run's build of c63a1fc (runs slice-12 and top-34) with the sign-off runs' parasitics of that build. Run xt-2 is the check on the rebuild of ae40dfa whose top is run eco-5r, release 1.3's metal-only change on release 1.2's base, with the slice of xt-1, which equals release 1.2's by digest. Both used the margins, tolerance and bounds that the specification gives, and each session took 4 threads. A whole check of three levels, three modes and two corners took about 3 minutes for the sessions and 3 for the judgement.

Both releases fail at both levels. The summary of xt-1, as ``make crosstalk`` printed it (mode, corner, check, ends, ends below 0, ends outside the tolerance, ends that only the sign-off timer lists, then the worst end's verdict, sign-off slack, quiet and coupled readings and change, in ps)::

   dtu_slice: FAIL
     func SS setup 7063 34 138 0 -35.3 169.0 168.1 -35.3 -203.4
     func FF hold 7063 0 138 0 7.8 9.5 9.5 7.8 -1.7
   sirente_dtu: FAIL
     func SS setup 29299 6464 639 0 -416.1 111.9 111.8 -416.1 -527.9
     func SS hold 29293 28 796 0 -28.5 1.1 2.5 -27.2 -29.7
     shift SS hold 29295 55 639 0 -41.5 49.0 50.1 -40.3 -90.5
     func FF hold 29293 66 649 0 -22.1 7.1 7.1 -22.1 -29.2
     shift FF hold 29295 250 639 0 -27.3 6.4 6.4 -27.3 -33.7
   flat: FAIL
     func SS setup 84259 6504 0 0 -310.5 nan 111.8 -310.5 -422.3
     shift FF hold 84255 120 0 0 -22.6 nan 15.5 -22.6 -38.1
   sirente_dtu func SS: FAIL, 46323 nets, 4681 over margin, 59 not screened; worst net9129 3.18 0.301 0.0945
   dtu_slice func SS: FAIL, 16949 nets, 828 over margin, 4 not screened; worst _07864_ 2.17 0.205 0.0945

The tables by class, for both runs, are in the specification. The worst setup end of the top runs from ``g_column[0].u_merge.entry_data[0][51]`` to column 1's copy of it, nine cells and 804 ps of quiet delay from the clock pin. The coupled reading takes the flop's clock to output from 141.8 to 290.2 ps and most of the other cells' delays up by 1.5 to 2.2 times (cells with a load under 1.2 fF hardly change), and puts 74.8 ps on the last wire, which has 0.55 fF with 0.38 fF of coupling. In the first session the tool read gates whose inputs carry one signal as switching together, and 1,573 setup and 5,342 hold ends of the top fell outside the tolerance. With those inputs timed one by one, as the sign-off timer does, 639 and 796 remained, all at ports or on the core reset synchronizer's fan-out.

What the cures bought
---------------------

.. list-table::
   :header-rows: 1

   * - figure, top
     - release 1.3 with the cures (xt-2)
     - release 1.4 without them (xt-1)
   * - setup at SS with neighbours counted, worst and ends below 0
     - -295.6 ps, 6,992
     - -416.1 ps, 6,464
   * - the merge chain's worst setup end
     - -229.7 ps
     - -416.1 ps
   * - hold at FF with neighbours counted
     - -36.7 ps, 222 ends
     - -27.3 ps, 249 ends
   * - hold at SS with neighbours counted
     - -23.4 ps, 38 ends
     - -41.5 ps, 55 ends
   * - nets over their glitch margin at SS
     - 7,892 of 55,586
     - 4,690 of 46,323
   * - clock gate enables over margin at SS
     - 500 of 828
     - 341 of 510

No class passed with the cures. Release 1.3's extra buffers are nets of their own, and each is screened, which is why it has more glitch victims.

Trials
------

A repair of the whole top at global route under the layout tool's aim with the crosstalk term, from top-34's ``groute.odb`` with the flow's constraints, in a session that saved nothing, is no attempt of the release. It took the coupled setup from -642.1 to -264.5 ps by resizing 21,345 cells and adding 3,586 hold buffers. The quiet setup went from -93.9 to -69.9 ps, with the port delays that the aim lets grow. The repair stopped with ``RSZ-0062`` (unable to repair all setup violations).

Run top-35 redid top-34's route and ECO with one change. Each ECO pass padded, after its own hold repair, the ends that its corner's coupled reading took below zero, to no margin, with the aim ended before the database was saved. The slow pass added 66 hold buffers and the fast pass 401, beside the 1 and 97 of the usual repair. In ``func`` the check then read no hold end below 0 with neighbours counted (+0.9 ps at SS, +1.1 ps at FF). Setup with neighbours counted fell to -524.8 ps (6,893 ends), and the sign-off command's slack and electrical checks on it failed::

   fail setup/func/SS: -0.05439 ns (at least 0), axi_wready to u_axi_master.send_select[0]$_DFFE_PP_/D; 5 of 28660 endpoints miss, by 0.08022 ns in all
   fail slew/func/SS: 9 pins over; worst g_evict[5].u_evict_buffer.in_data[72]$_DFFE_PP_/SI 0.3701 ns (at most 0.32), rebuffer17963/Y 0.3673 ns (at most 0.32)

The fast pass sees no setup at SS, and under the coupled reading every setup end is already far below zero, so neither pass could keep the padding off setup paths. The change was taken out of the flow. A padding that keeps setup needs both corners' readings in one repair, which the ECO's one-corner sessions exclude, or a list of the ends whose SS setup slack can pay for it.

Fixes in the top's ECO
----------------------

The top's route step now screens the routed top for glitches before its ECO and gives stronger drivers to the nets that the screen names, and each ECO pass pads the hold ends that its corner's coupled reading takes under a target (specification, section Crosstalk, Fixes in the top). The slice, the RTL, the pins and every step before the detailed route are as in release 1.4, and each run below rebuilt the top from synthesis with 8 threads and equalled top-34 up to the route. Runs top-36 and top-40 were signed off with the sign-off command and read by the check (runs xt-4 and xt-5), top-41 to top-43 went through the sign-off command's parasitics and slack checks and the check (xt-6 to xt-8), and top-37 to top-39 stopped at the ECO's own timing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top-36
     - every net over the flow's glitch margin gets a stronger driver (3,507 cells); hold padded to 2 ps with neighbours counted
     - sign-off: every check passes but the record (cell area 8,582.8 um2); setup +24.0 ps, hold +5.1 ps FF. Check xt-4: the top's hold with neighbours +4.6 ps SS, -0.9 ps FF (2 ends), flat -11.2 ps FF (30 ends); 4,231 top nets over margin at SS
   * - top-37
     - padding to 6 ps, and 35 and 10 ps more at FF for ends launched from a slice or a port
     - the fast pass padded 1,777 registers with 3,293 buffers, and the ECO read -38.5 ps of setup at SS
   * - top-38
     - padding to 3 ps, 30 and 10 ps more
     - an ``HB4xp67`` of 138.5 ps at SS on a merge chain net, put there for the ends behind it; setup at SS -32.3 ps, and -37.3 ps with every driver under 80 ps kept instead of the cells of each end's worst path
   * - top-39
     - drivers and nets under 200 ps of setup slack at SS kept during the padding
     - setup at SS +17.6 ps in the ECO's reading, but 2,990 padding buffers at FF and 436 um2 of new cell area, past the area bound
   * - top-40
     - stronger drivers only for nets into clock-class receivers (104 cells); padding to 2 ps, 25 and 10 ps more at FF
     - sign-off: every check passes but the record (cell area 8,470.8 um2); setup +14.8 ps, hold +5.1 ps FF, +24.7 ps SS. Check xt-5 below
   * - top-41
     - each ECO pass also reads hold under every mode's own constraints
     - 3 more registers padded; check xt-6 reads the same 8 top ends under zero
   * - top-42
     - the net into each padded pin may take a buffer during the padding
     - the sign-off command's parasitics and slack checks pass, setup +5.2 ps, hold +4.9 ps FF; check xt-7 below
   * - top-43
     - the slow pass's padding leaves 30 ps of setup, and the fast pass pads only where 70 ps of setup at SS stay beyond the padding's delay
     - setup +21.7 ps, hold +5.0 ps FF in the sign-off command's slack check, flat setup +10.0 ps; check xt-8 below

In top-36 the stronger drivers brought 1,593 of the nets that xt-1 found over margin at SS under it, but 1,144 other nets went over, because the ECO routed 9,551 nets again and some took new neighbours (``net269`` went from 3.5 to 14.6 fF of coupling, 9.45 fF of it to one net). Of the 3,507 sized nets, 1,356 stayed over margin with a peak within 2 % of their old one, since the sign-off extraction puts most of their coupling far along the wire. The total fell from 4,681 to 4,231 at SS and from 4,974 to 4,952 at FF for 218 um2 of cell area, which the hold padding needed, so top-40 sizes only the drivers of clock-class nets. The stronger drivers took the coupled setup from -416.1 to -290.0 ps, which top-40 gave back.

Check xt-5 on top-40, with the slice of xt-1, and check xt-7 on top-42 below::

   sirente_dtu: FAIL
     func SS setup 29299 6760 642 0 -428.5 110.6 110.4 -428.5 -539.0
     func SS hold 29293 0 640 0 3.2 42.1 43.7 4.8 -38.9
     func FF hold 29293 1 639 0 -4.8 10.5 10.4 -4.8 -15.2
     shift FF hold 29295 8 639 0 -10.7 10.5 10.4 -10.7 -21.1
   flat: FAIL
     func SS setup 84259 8954 0 0 -324.7 nan 110.4 -324.7 -435.1
     func SS hold 84253 0 0 0 10.2 nan 79.5 10.2 -69.3
     func FF hold 84253 2 0 0 -1.5 nan 10.4 -1.5 -11.9
   sirente_dtu func SS: FAIL, 48796 nets, 4673 over margin, 59 not screened; worst net9129 3.13 0.296 0.0945
   sirente_dtu func FF: FAIL, 48796 nets, 4975 over margin, 59 not screened; worst net9129 3.53 0.408 0.115

Every hold end of the top at SS and all but 8 at FF now meet zero with neighbours counted, against 55 and 250 in xt-1, and flat hold has 2 ends under zero at FF (-1.5 ps, from ``wr_len[9]``) against 120. The ECO's own reading, which rests on its own extraction and the flow's constraints, named none of the 8 ends that are left. Seven read under zero only in ``shift``, whose coupled readings take 4 to 14 ps more than those of ``func`` at the same ends (``u_registers.dropped[0]``: a change of -71.8 against -58.1 ps). The eighth, the SI input of ``g_evict[4].u_evict_buffer.entry_data[2][60]``, reads -4.8 ps in ``func`` with a change of -15.2 ps, larger than the ECO read it. The stronger drivers of clock-class nets took the top's clock gate enables over margin at SS from 341 to 303; the 10 clock pins over margin stayed. Setup with neighbours counted is as in release 1.4.

Two more runs went after the 8 ends. Top-41 read every mode's own constraints before each ECO pass as well as the flow's. It padded 3 more registers, and the check (run xt-6, on the sign-off command's parasitics and slack checks alone) read the same 8 ends. The ECO had named ``u_registers.dropped[0]`` in ``shift`` (-6.7 ps before the pass), but its raised requirement padded nothing there, because the net into the end lay on a path kept for setup, and a kept net takes no buffer. Top-42 lets the net into each padded pin take a buffer during the padding, since such a buffer drives that pin alone. Check xt-7 on top-42::

   sirente_dtu: FAIL
     func SS setup 29299 6504 639 0 -424.8 109.4 109.3 -424.8 -534.1
     func SS hold 29293 0 772 0 2.9 41.9 43.0 4.1 -38.9
     func FF hold 29293 0 649 0 2.2 5.5 5.5 2.2 -3.3
     shift FF hold 29295 5 639 0 -4.6 26.5 26.4 -4.6 -30.9
   flat: FAIL
     func SS setup 84259 8876 0 0 -327.2 nan 109.3 -327.2 -436.5
     func FF hold 84253 1 0 0 -1.6 nan 15.0 -1.6 -16.6
   sirente_dtu func SS: FAIL, 48365 nets, 4696 over margin, 59 not screened; worst net9129 3.13 0.295 0.0945

Every top hold end in ``func`` and ``mbist`` now meets zero at both corners. Five ends in ``shift`` at FF do not (-4.6 ps at ``g_column[0].u_merge.count[2]`` SI, and the three ``u_registers.access_rdata`` inputs at -2.5 to -3.5 ps), nor one flat end (-1.6 ps, ``wr_len[9]`` into ``u_ingest.entry_len[0][9]``). At these ends the ECO's own extraction reads a smaller change than the sign-off run's: before the fast pass it read ``access_rdata[11]`` at +9.8 ps in ``shift``, where the check reads -3.5 ps after the padding. The padding took 1,935 hold buffers at FF and 114 at SS, and the sign-off command's setup slack fell to +5.2 ps (+14.8 in top-40), with hold +4.9 ps at FF.

The clean-checkout ``make signoff`` of top-40's commit (6ec1d30) then failed flat timing: setup read -0.1 ps at ``g_column[2].u_merge.entry_data[0][121]``, behind three delay cells on one merge chain net, two of them from the slow pass, whose padding had kept setup only to zero in the ECO's own reading. That reading runs up to 20 ps above flat timing's. Top-43 has the slow pass's padding leave 30 ps of setup and the fast pass pad a register only where 70 ps of setup at SS stay beyond the padding's delay there. Its sign-off setup slack is +21.7 ps and flat setup +10.0 ps, and check xt-8 reads::

   sirente_dtu: FAIL
     func SS setup 29299 6496 856 0 -436.8 104.4 104.2 -436.8 -541.0
     func SS hold 29293 0 1022 0 4.5 45.9 48.9 7.6 -41.3
     func FF hold 29293 0 649 0 2.1 5.4 5.4 2.1 -3.3
     shift FF hold 29295 5 639 0 -4.2 26.9 26.7 -4.2 -31.0
   flat: FAIL
     func SS setup 84259 8858 0 0 -337.0 nan 104.2 -337.0 -441.1
     func FF hold 84253 1 0 0 -0.3 nan 16.6 -0.3 -16.9
   sirente_dtu func SS: FAIL, 48350 nets, 4701 over margin, 59 not screened; worst net9129 3.13 0.295 0.0945

The same 5 ``shift`` ends of the top miss (-4.2 ps), flat hold misses by 0.3 ps at the one end, and 20 registers were left unpadded for their setup. The padding took 1,920 hold buffers at FF and 114 at SS.

The sign-off extraction in the flow, and a rule for the clock-class victims
---------------------------------------------------------------------------

The ECO's readings rested on the layout tool's own extraction. Against the sign-off run's SPEF of top-43, net by
net, it read 9 % more total capacitance and 23 % less coupling (medians), with resistance within 2 %, and no
option of its extractor closed the gap (tools/, section Extraction of the top). OpenROAD's extractor with the kit's
rules and the platform's via resistances wrote a SPEF equal to the sign-off run's but for its date. From run top-44
on, every extraction of the top's flow is made that way, so that the glitch screen and the hold readings before each
ECO pass see the couplings that the check sees. The glitch sizing therefore takes the check's own margins in place
of two thirds of them, and the nets into clock-class receivers that the screen finds over margin at either corner
are routed again in the slow pass under a non-default rule of double spacing. Every run below rebuilt the top from
synthesis with 8 threads, went through the sign-off command's parasitics and slack checks, and was read by the
check with the slice of xt-1.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top-44, xt-10
     - the flow's extraction is the sign-off run's; drivers sized to the check's margins (129 cells); 389 clock-class
       victims under a rule of double width and spacing
     - hold with neighbours at least 0 at both levels and flat (+3.8 ps top, +1.6 ps flat at FF); enables over
       margin 302 to 172 at SS; the router drew the ruled wires at the default width and took them down to M2 to M4
   * - top-45, xt-11
     - rule of double spacing alone; the slice clock delay cell a ``BUFx6f`` in place of a ``BUFx4``
     - hold at least 0 everywhere (+2.5 ps top, +0.3 ps flat at FF); enables 131 and clock pins 0 at SS; coupled
       setup -333.2 ps at the top; global-route overflow 4 tracks in 4 gcells, over release 1.4's 1 in 1
   * - top-46
     - delay cell a ``BUFx4`` again, and the ECO gives the last one in front of each slice clock pin a ``BUFx6f``
     - overflow 1 in 1, but the flow's final setup at SS -13.3 ps behind a padding cell of the fast pass
   * - top-47
     - the fast pass checks each end's added hold slack, twice over, against its setup slack at SS
     - the same -13.3 ps: the pass read 30.9 ps added at the end, where the routed padding added 50.4 ps
   * - top-48, xt-12
     - a third ECO pass at SS makes the fast pass's padding cells smaller in front of every end under 30 ps of setup
     - sign-off setup +9.7 ps; flat hold -3.5 ps at FF (3 ends from ``wr_addr``); buffer classes 14,065, over 14,000
   * - top-49, xt-13
     - as top-48 without the ``BUFx6f`` at the slice clock pins
     - every figure below

In top-44 the readings before each pass named the ends that xt-8 had left. The ECO padded 1,262 registers at FF
against 1,095 in top-43, and the check read every hold end of the top and of the flat run at or above zero in every
mode at both corners. The rule of double width, though, was drawn at the default width on every segment (the width
table of M6 and M7 has no 0.064 um), and the ruled nets moved from M6 down to M2, M3 and M4: ``net9129`` lost most
of its coupling (21.5 to 8.4 fF) but went from 2.35 to 6.74 kOhm of wire, so that 172 enables stayed over margin.
Top-45 kept the default width, and the enables over margin fell to 131.

The eight clock pins still over margin are the slices' ``clk`` pins, each behind a ``BUFx4`` delay buffer of the
top's slice clock balance. The net outside is 1.1 fF, but the slice's own wire behind the pin couples 0.93 fF, which
the flow's screen does not see, since it reads neither level's wires across the boundary. A ``BUFx6f`` holds them
under margin (top-45), but as the delay cell it moved the tree's buffers and took the global route's overflow from 1
to 4 tracks, a new miss under the release's bound. Swapped in at the ECO instead (top-46 to top-48), it changed the
slices' clock arrivals, the fast pass padded 1,533 registers against 1,249, and the buffer
classes came to 14,065. Top-49 leaves these eight pins over margin.

Top-46 showed a fault of the fast pass's guard. It pads a register only where every end's setup slack at SS covers
twice the padding that the end needs, but the hold repair put an ``HB2xp67`` on ``u_ingest.entry_func[0][7]`` D,
which needed little, and once routed that cell took 135.5 ps at SS, so setup fell from +112.3 to -13.3 ps. A check
in the fast pass itself (top-47) read the end's added hold slack on the estimated wires as 30.9 ps where the routed
figure is 50.4 ps, and let it stand. Top-48 adds a third ECO pass at SS on the routed and extracted result, which
makes the fast pass's padding cells smaller, the largest first, in front of every end under 30 ps of setup. It
changed two cells, and the end read +19.9 ps.

Check xt-13 on top-49::

   sirente_dtu: FAIL
     func SS setup 29299 6533 639 0 -436.6 104.9 104.6 -436.6 -541.1
     func SS hold 29293 0 639 0 9.9 45.3 45.6 10.3 -35.4
     func FF hold 29293 0 639 0 3.8 9.5 9.5 3.8 -5.8
     shift FF hold 29295 0 639 0 3.7 9.5 9.5 3.7 -5.8
   flat: FAIL
     func SS setup 84259 6606 0 0 -322.4 nan 104.6 -322.4 -427.0
     func SS hold 84253 0 0 0 13.7 nan 75.6 13.7 -61.9
     func FF hold 84253 0 0 0 1.0 nan 14.3 1.0 -13.3
     shift FF hold 84255 0 0 0 0.9 nan 14.3 0.9 -13.4
   sirente_dtu func SS: FAIL, 48733 nets, 4526 over margin, 59 not screened; worst net13552 2.34 0.221 0.0945
   sirente_dtu func FF: FAIL, 48733 nets, 4872 over margin, 59 not screened; worst net13552 2.61 0.301 0.115

Every hold end of the top and of the flat run meets zero with neighbours counted, in every mode at both corners,
and the slice's did already (+7.8 ps). The flat run's thinnest end is ``u_ingest.entry_addr[0][13]`` at +0.9 ps in
``shift`` at FF. Setup with neighbours counted is as before. The top's nets over their glitch margin at SS are
4,526 against 4,701 in top-43: clock gate enables 302 to 125, clock pins 10 to 8 (the slice pins above), data
inputs 4,278 to 4,224. At FF the clock pins are 0 and the enables 168. The sign-off command's slack check reads
+12.7 ps of setup and +6.4 ps of hold, flat timing +9.6 and +6.4 ps, and the three buffer classes hold 13,469
cells (9,352 repair, 26 planned repeaters, 4,091 hold). The global route reads 1 track over in 1 gcell.

The rule's tracks were counted on the routed top before the ECO (``glitch_rule_tracks.txt`` of the route step,
``scripts/rule_tracks.py``). Each ruled wire keeps the tracks on both sides free, two more tracks for its length.
The most that the 389 nets take is 4.3 % of M6 in the margins and 2.0 % of M5 in the channels:

.. list-table::
   :header-rows: 1

   * - region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - channels, ruled wire (um) and share of the tracks
     - 1,092, 0.7 %
     - 2,878, 1.4 %
     - 2,044, 1.4 %
     - 3,015, 2.0 %
     - 513, 0.5 %
     - 1,272, 1.1 %
   * - margins
     - 1,406, 0.7 %
     - 2,073, 0.9 %
     - 5,478, 3.1 %
     - 1,594, 0.9 %
     - 5,738, 4.3 %
     - 560, 0.4 %

No ruled wire runs over a slice. Routed under the rule the same nets took 31,678 um, against 27,661 um before it.

The check in make signoff
-------------------------

A clean checkout of 4f29f1f beside the specification's lock ran ``make signoff``: both levels rebuilt equal to release 1.4 and ended in SIGNOFF PASS, and 1 of 33 steps failed, ``crosstalk`` (run xt-3), with every figure equal to run xt-1's. ``make noise-margins`` in the same checkout wrote the committed table again.

A clean checkout of 6ec1d30 (top-40's flow) ran ``make signoff``: both levels ended in SIGNOFF PASS and 2 of 33 steps failed, ``crosstalk`` and ``flat-timing`` (setup -0.1 ps, above). A clean checkout of 87b9d20 (top-43's flow) beside the specification's lock then ran it again (run xt-9). The top's final DEF equalled top-43's by digest, both levels ended in SIGNOFF PASS, and 1 of 33 steps failed, ``crosstalk``, with xt-8's figures::

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sirente_dtu: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS top buffers: 9352 repair, 26 planned repeaters, 3708 hold, 13086 together, at most 14000
   PASS full power at SS: 20.50 mW, at most 23.9 mW
   PASS idle power at SS: 11.3 % of full load (2.32 of 20.50 mW), limit 15 %
   PASS setup every path: +10.0 ps at slow in func (u_axi_master.send_select[0]$_DFFE_PP_/D)
   PASS hold every path: +6.1 ps at fast in func (g_dispatch[7].u_dispatch.entry[3][1]$_DFFE_PP_/SI)

The top's cell area is 8,440.5 um2, its power on the workload at TT 123.23 mW, setup +21.7 ps and hold +5.0 ps. The sign-off record (``runs/signoff.csv``) holds top-40's figures, which lie within the record's tolerance of these.

A clean checkout of 4c1511b beside the specification's lock then ran ``make signoff`` (run xt-14). The top's final
DEF equalled top-49's by digest, both levels ended in SIGNOFF PASS, and 1 of 33 steps failed, ``crosstalk``, with
xt-13's figures::

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sirente_dtu: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS top buffers: 9352 repair, 26 planned repeaters, 4091 hold, 13469 together, at most 14000
   PASS full power at SS: 20.30 mW, at most 23.9 mW
   PASS idle power at SS: 11.4 % of full load (2.32 of 20.30 mW), limit 15 %
   PASS setup every path: +9.6 ps at slow in func (u_axi_master.axi_wvalid$_DFFE_PP_/D)
   PASS hold every path: +6.4 ps at fast in func (g_dispatch[3].u_dispatch.entry[4][10]$_DFFE_PP_/SI)

The top's cell area is 8,469.3 um2, its power on the workload at TT 123.20 mW, setup +12.7 ps and hold +6.4 ps, and
its worst rail drops 1.23 %. The route step's clock report reads the top's ``clk`` insertion at SS as 552.9 ps, over
the bound of 539 ps. The tree is that of top-43, which read 532.8 ps on the layout tool's own extraction, so the
figure moved with the extraction, and the paths from the test pins into ``reg_clk`` that the bound protects pass in
the sign-off command's timing (``signoff/pending``, row ``clk_insertion``). The picture is the routed top of this
run, ``doc/images/sirente_dtu_routed_top49.png``.

Not run
-------

No new layout of the slice was tried, so its 828 nets over margin and its 15 clock nets among them stay. The
rule of double spacing went only on the top's nets into clock-class receivers that the screen names. No rule went
on the clock trees, no data net was spaced or shielded, and no net was given a repeater for its glitch. The flow's
glitch screen sees no coupling across the slice boundary, which leaves the eight slice clock pins over margin. The
ECO's readings take no second reading with the clocks asynchronous. The check's judgement of the flat run has no
sign-off reading to compare with, so its ends are judged by the coupled reading alone.
