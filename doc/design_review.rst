Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. Each finding below comes with the case that breaks the plan, and the plan was changed for every one of them. A second set of cases (R15 to R17) was found later by reading the plan against the requirements, without running anything, and each was then checked against the design as built. No requirement was eased.

The last column names the bench run (``+test=NAME``) or the run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The output need of 0.63 samples per cycle was read as a need per lane, which gives 1.26 samples per cycle and one view per two readings. A 48 x 128 view is four readings, so 0.63 is exactly the input sample rate, and the range of one to three lanes only holds if it is the total.
     - The need is 0.63 samples per cycle in total, one view per focal cycle. The goals are 0.63 in total and 0.75 per lane.
     - ``workload`` prints ``FIGURE out_samples_per_cycle`` and ``FIGURE lane_samples_per_cycle``.
   * - R2
     - serious
     - With bank ``(w + K s) mod 12`` and ``s`` the slot, slots 60 and 0 (readings 1020 and 1024) put word 62 on one bank for every ``K``, because 64 is 4 mod 12. A sample with whole-sample grants then never gets its banks, and the input stalls for good.
     - The rotation follows the running reading count (``rho = K n mod 12``). Taps are granted one by one and the lane holds those already read. The four taps of one sample fall on four different banks for every ``K`` coprime with 12 (Specification, Bank map and conflicts).
     - ``workload`` streams across the ring's wrap and the index wrap from reading index 16362. The model's exhaustive check of the four banks of a sample replaces the directed same-bank sample, which the map makes impossible.
   * - R3
     - serious
     - The core's ``tck`` logic was reset by ``ijtag_rst_n`` only. After a power up a BIST start bit could come up at 1, take the banks onto the BIST port and spoil the first view, and the core segment's length was unknown when the shell SIB opened.
     - The core's ``tck`` logic is reset by ``ijtag_rst_n`` AND the sequencer's core reset. The shell SIB stays closed until that reset has ended.
     - ``bist`` opens the core segment right after power up. The four-state power simulation on the final netlist.
   * - R4
     - serious
     - A toggle handshake in the register bridge falls out of step when one side alone is reset or clamped. After an odd number of accesses a power cycle replays the last write, and an access right after ``core_rst_n`` ends completes OKAY without effect.
     - Four-phase request and acknowledge with idle level 0, and a core ready level that the clamps force to 0. The shell starts an access only while ready is seen and ends an outstanding one with ERROR if it falls.
     - ``reset_core`` and ``power``, each after an odd number of accesses and with an access in the first cycle after the reset ends.
   * - R5
     - serious
     - After ``hresetn`` alone the sequencer dropped ``pwr_sw_req`` while the board still showed ``pwr_sw_ack`` high. An immediate power up took the stale acknowledge, opened the clamps, and VDD_SW then fell with the clamps open. A timeout and retry did the same.
     - ``pwr_sw_req`` rises only while the synchronized acknowledge is low. After a reset or a timeout the sequencer waits for the acknowledge to fall.
     - ``reset_fabric`` with a slow board switch model, then an immediate power up.
   * - R6
     - serious
     - After an unexpected power loss the clamps hold the core's ``s_axis_tready`` and ``m_axis_tvalid`` at 0. The rule that the output source changes only between views waits for a view end that never comes, and bypass is lost exactly when it is needed.
     - The boundary rule holds only while the core is on. Once the clamps are set the output leaves the core at once, and the input discards the rest of the current reading.
     - ``power_loss`` drops ``pwr_sw_ack`` in mid-view and checks that bypass traffic resumes.
   * - R7
     - serious
     - Scan shift moves the sequencer's flops. The core reset toggles and clears the core's chains, the clamp enable zeroes ``scan_out[9:2]``, and ``pwr_sw_req`` chatters.
     - Under ``test_mode`` the sequencer's outputs are overridden (``pwr_sw_req`` 1, clamps open, clock gate enabled, core reset from ``core_rst_n`` alone).
     - Scan shift simulation through every chain on the final netlist, with ``pwr_sw_req`` checked constant.
   * - R8
     - moderate
     - The SRAM needs about 1.1 ns of hold on ``A_DIN`` and 0.85 ns on ``A_ADDR`` at the slow corner. Bank registers on the common tree miss it by 0.55 to 0.75 ns, which costs about 3,300 delay cells.
     - Each bank's interface registers are clocked from a late branch, about 0.8 ns after the macro's clock pin at the slow corner.
     - Hold at slow and fast in every mode in the sign-off run, and the hold buffer count in the run record.
   * - R9
     - moderate
     - With every VDD landing on the band, 434 um or more from the shell, about 2.5 mA on Metal5 drops about 0.6%, over the top level's 0.4%.
     - The westmost VDD tap and the westmost VSS tap land directly over the shell.
     - Static drop at the top level with the real tap positions as sources.
   * - R10
     - moderate
     - The core's unit estimates add up to 28,000 and not 28,500, and had no allowance for scan, tree and repair.
     - Estimates are stated as synthesized cells (core 28,000, shell 2,800), with 15 to 25% added after synthesis.
     - Cell count at the first synthesis, with ``LANES`` set from it.
   * - R11
     - moderate
     - A march started during rebinning corrupts banks that the window still marks complete, and the datasheet forbids any access in the cycle before and after ``A_BIST_EN`` changes.
     - A march starts only while rebinning is disabled and the core is idle. A finished march leaves the window empty.
     - ``bist`` requests a march during rebinning and checks the refusal, then marches again over the banks that rebinning has written.
   * - R12
     - moderate
     - Rebinning resumed after a long bypass run finds slots with readings thousands of readings old, or waits for ever for readings that never come.
     - Every entry to rebinning starts from an empty window. Leaving rebinning drops the views that can no longer complete.
     - ``modes`` switches rebin, bypass and rebin in mid-stream, and leaves rebinning while the input waits at the high-water mark.
   * - R13
     - moderate
     - The SIB hold was forced from ``hclk`` while the TAP could be shifting through the open core segment, which shortens the path in mid Shift-DR.
     - Power down needs the shell SIB closed. The hold reaches the SIB through a ``tck`` synchronizer and acts only outside Shift-DR.
     - ``bist`` requests power down with the core segment open.
   * - R14
     - moderate
     - If a view spans all 64 readings, the writer waits for each view to finish and the front end must buffer about 640 beats a view.
     - The largest view span follows from the tables' range and is at most 60 readings (Specification, Largest view span).
     - ``sustained`` checks that ``s_axis_tready`` stays high at the sustained rate with ``SPAN`` = 15.
   * - R15
     - serious
     - ``hresetn`` alone, or a fall of ``pwr_sw_ack``, set the clamps and the core reset at once from ``hclk`` or asynchronously. The core's ``s_axis_tready`` and ``m_axis_tvalid`` then fall at any point of a ``core_clk`` cycle, while the shell's skid registers and source select, which are not in reset, sample them. One register can see ready at 1 and the next at 0, losing or repeating a beat. Zero-delay simulation and timing both miss it.
     - The stream clamps are set by a ``core_clk`` register fed through a synchronizer, which ``hresetn`` does not reset. The core reset is asserted only once those clamps are set.
     - ``reset_fabric`` and ``power_loss`` (bypass traffic continues with every beat in order, no input stall), and the crossing check in the sign-off run.
   * - R16
     - moderate
     - ``core_rst_n`` alone clears the geometry tables, which are core registers, while the shell and its register file keep rebinning selected. The core would resume with reset tables and send complete views of wrong data.
     - Any core reset clears the tables, the rebinning enable and ``TABLES_VALID``. Rebinning can be enabled again only after all 52 table registers have been written again.
     - ``reset_core``.
   * - R17
     - moderate
     - A core reset of one ``core_clk`` cycle during an outstanding write ends before the shell has seen ready fall. The core's request synchronizer then still sees the request at 1 after its reset and performs the write that the shell has already ended with ERROR.
     - After any reset the core holds ready low and ignores requests until its request synchronizer has shown the request at 0.
     - ``bridge``.

Release 1.1
-----------

Release 1.0 drove ``rbn_core``'s output ``reg_busy`` from logic. The change that registers it is an ECO on the frozen design, and its plan was reviewed in the same way before it was built (E1 to E5). E6 and E7 were found while it was built, by the ECO's own equivalence and electrical checks. Each row names the check that covers it (``runs/eco_reg_busy.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R18
     - serious
     - ``reg_busy`` is the OR of ``enable``, ``session``, ``write_valid``, ``cmd_write_valid``, the twelve engines' ``running`` and ``views_pending`` (21 core_clk registers), and the shell samples it on hclk in ``u_seq/u_busy_sync``. With PWR_ON cleared, the shell SIB closed and ENABLE cleared during a drain of two or more views, the view count's step from 2 to 1 (bit 1 falls as bit 0 rises) can pulse the OR low. An hclk edge in the pulse takes the sequencer from ON to CLAMP, so the clamps close and the core is reset while the last view is still leaving.
     - One core_clk register in ``rbn_core`` drives ``reg_busy`` (release 1.1). ``CORE_STATUS.BUSY`` and the memory test permission keep the unregistered term.
     - ``make flat-crossings``, which fails on release 1.0's final netlists on ``reg_busy`` alone and passes on the ECO's.
   * - E1
     - moderate
     - The hazard is wider than the handover of the OR's named terms: ``views_pending`` is the decode ``in_flight != 0``, so a multi-bit step of the count pulses ``reg_busy`` with no other term high.
     - The term list covers all 21 registers, and the register covers every term.
     - ``make flat-crossings`` (fails on release 1.0).
   * - E2
     - moderate
     - A register whose output takes over the port's net leaves the port unbuffered, or leaves the three ``sg13g2_buf_16`` driving nothing.
     - The register goes ahead of the first port buffer: its D on that buffer's input net, its Q driving the buffer. The scan link leaves from Q.
     - ``signoff/rbn_core_eco.toml``: electrical checks and the frozen placement.
   * - E3
     - moderate
     - A bench case for the pulse cannot fail on release 1.0, because RTL and gate simulation have no delays, and ``modes`` already powers down during a drain and passes.
     - The flat crossing check covers the hazard. The bench checks the later busy and a power-down request during a drain.
     - ``make flat-crossings``; ``modes`` on RTL and on the final netlist.
   * - E4
     - moderate
     - A flat check that wants one register at every first stage that crosses the levels also fails on the ECO: the core's reset synchronizers take the shell's gated reset, and every clamp takes its enable.
     - The check traces the D pin's data path only, through buffers and the clamp's data input, and lists the core's two reset synchronizers apart with their reason.
     - ``make flat-crossings-bad`` (release 1.0's netlists) and ``make flat-crossings`` on the ECO's.
   * - E5
     - moderate
     - A register without scan breaks the rule that every flop is a scan flop on a chain, and changes the chain lengths that the scan simulation reads.
     - The register is a scan flop stitched into a chain between two core_clk registers, never inside a synchronizer, and the chain report is written again.
     - ``make scan-flush`` on the ECO's netlists with the rewritten chain report.
   * - E6
     - serious
     - Found by equivalence on the first ECO, which followed the plan's wording. The port's three ``sg13g2_buf_16`` are not the port's alone: the second one's output also feeds ``u_regs`` (``CORE_STATUS.BUSY`` and the register write guards). With the register ahead of the first buffer, those loads read the registered term, and 1,327 register next states differed from the patched RTL.
     - The register goes ahead of the port's own buffers, those whose output reaches the port alone (here the last one, ``wire2584``, beside the port). Its D takes the net that the port shares with ``u_regs``, which keeps the unregistered term.
     - ``signoff/rbn_core_eco.toml``: equivalence against the resynthesized patched RTL.
   * - E7
     - moderate
     - Found by the ECO's sign-off (electrical). The register took its clock, reset and scan enable from one neighbour, ``u_regs/reg_ready``, chosen for room on its clock leaf alone. Its reset net already had eight loads, so ``u_core_reset/_7_`` drove nine in ``func_on`` and ``mbist`` at every corner, over Liberty's fanout limit of 8.
     - Each of the three pins takes its net from the nearest eligible register (same ungated ``core_clk``, same reset root) whose net on that pin has fewer than eight loads.
     - ``signoff/rbn_core_eco.toml``: electrical (fanout in every mode and corner).
