Crossings on the placed netlists
================================

We ran the sign-off command's crossing check on both placed databases (``signoff run signoff/NAME.toml --only crossings``), after scan stitching and before the clock tree.

``rbn_core`` passes::

    PASS  crossings    10 of 10 items passed, 42 s
            note: listed with a reason, and not verified: other/g_bank*.u_bist.fail_addr

``triglav_rbn`` fails 13 of 18 items. The failures have three causes:

- The shell's chains are stitched through synchronizer and reset-synchronizer stages. ``u_seq.u_ack_sync.meta``, ``u_stream.u_busy_sync.meta``, ``u_stream.u_clamp_sync.meta``, ``u_clock_enable_sync.meta`` and ``u_seq.u_sib_open_sync.meta`` each feed a lockup latch or the scan data pin of another flop besides their second stage, and the reset entry fails the same way on ``u_core_reset_sync``::

      synchroniser/pwr_sw_ack | pwr_sw_ack to u_seq.u_ack_sync.meta: stage 1 of 2 (u_seq.u_ack_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lo...

  The check counts a scan data pin as a load even with ``scan_en`` held at 0, so the stitcher must keep every synchronizer and reset-synchronizer stage out of the chains (or last in a chain, feeding only ``scan_out``).
- The lockup latches start crossings that no entry lists (``scan_lockup_0_0`` on ``core_clk`` to ``u_seq.count[5]`` on ``hclk``), and ``scan_in[1]`` reaches ``u_stream.u_output_buffer.out_valid`` in the functional modes. These need entries of their own for the test paths, or the chains ordered so that a latch's load is on its own clock.
- The entries that name pins inside ``u_core`` match nothing, because at the top the partition is a hardened block with only its ports. Those crossings are the partition's own and pass at its level. The top's entries must name the block's ports (``u_core/reg_req`` and so on) or be dropped.

None of this is in the CI's checks, which stop at global placement with ``signoff run --early``. It is open for the clock-tree and routing pass.
