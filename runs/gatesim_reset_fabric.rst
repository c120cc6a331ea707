Gate-level reset_fabric failures from a rise counted at time zero
=================================================================

Sign-off's gate-level simulation runs the bench on each level's synthesized and final netlists from three random start states (``+verilator+rand+reset+2``, seeds 1 to 3) and from all ones. Run ``reset_fabric`` failed from seed 3 in the partition's run and from seeds 1 and 3 in the top's run, on both netlists, with the same two lines every time:

::

    BENCH FAIL fabric reset: pwr_sw_req rose before the acknowledge fell (at 73255.2 ns)
    BENCH FAIL fabric reset: 3 requests, expected 2 (at 73969.6 ns)

Every other run passed, as did the RTL bench, which starts from zeros.

Cause
-----

The switch model (``rbn_power_switch``) counted every rising edge of ``pwr_sw_req`` in ``rises``, including edges before the bench starts judging. With a random start state the sequencer's request flop (``u_seq.switch_request``) can start at 1. Verilator seeds the previous value of the model's ``posedge req`` trigger from the bench's own ``pwr_sw_req`` net, which has a random start value of its own, before the net takes the flop's value. When the net starts at 0 and the flop at 1, the model counts a rise at 0 ns, 2 ns before ``hresetn`` is asserted. The switch itself does not respond to it, since no acknowledge follows at 400 ns.

We built the bench in Verilator on both synthesized netlists (``1_2_yosys.v`` of each level, cell functions from the kit's typical Liberty) with a monitor bound into the bench, and printed every change of ``pwr_sw_req``, ``pwr_sw_ack``, ``hresetn`` and ``rises``. Verilator draws each start value from the seed and the variable's scope name, so our netlist names give other start values than sign-off's. In our top build, seeds 1 to 3 start the request at 0 and pass. Of seeds 1 to 10, the three that give a rise at 0 ns (4, 7 and 8) fail and the others pass. A build with the RTL shell around the synthesized partition keeps sign-off's names for the sequencer and repeats the partition's sign-off result: seed 3 fails, seeds 1 and 2 and all ones pass. Seed 7 of the top build:

::

    WATCH 0.000 ns pwr_sw_req=1 (rises=0)
    WATCH 0.000 ns rises=1 (pwr_sw_req=1 hresetn=1)
    WATCH 2.000 ns hresetn=0
    WATCH 2.000 ns pwr_sw_req=0 (rises=1)
    WATCH 251.579 ns pwr_sw_req=1 (rises=1)
    WATCH 251.579 ns rises=2 (pwr_sw_req=1 hresetn=1)
    WATCH 551.579 ns pwr_sw_ack=1
    WATCH 70246.708 ns hresetn=0
    WATCH 70246.708 ns pwr_sw_req=0 (rises=2)
    WATCH 73246.708 ns pwr_sw_ack=0
    BENCH FAIL fabric reset: pwr_sw_req rose before the acknowledge fell (at 73255.2 ns)
    WATCH 73281.897 ns pwr_sw_req=1 (rises=2)
    WATCH 73281.897 ns rises=3 (pwr_sw_req=1 hresetn=1)
    BENCH FAIL fabric reset: 3 requests, expected 2 (at 73969.6 ns)

The rise at 0 ns is the extra one. The sequencer behaves as specified. The request falls with ``hresetn`` and rises again 35.2 ns after the stale acknowledge falls, on the third ``hclk`` edge (two for the acknowledge synchronizer and one for the state machine). Some starts (seed 2 of the partition's build, seed 10 of the top's, and all ones) put the flop at 1 but the net at 1 as well, and no edge is seen. The RTL fails in the same way from seed 3, so the fault is not in the netlists.

Fix
---

The model now counts only the rises it judges (``if (judge) rises++``), as it already did for its check of a rise while the acknowledge is high. The bench sets ``judge`` four ``hclk`` cycles after the resets are released and before the first power up, so both real requests of the run are still counted and the count of 2 stays exact. The RTL and ``tb/triglav_rbn_tb.sv`` are unchanged.

The check must still fail on a sequencer that raises ``pwr_sw_req`` while the stale acknowledge is high (review finding R5). We ran the RTL bench with ``if (power_on & !ack_synced)`` in the sequencer's ``OFF`` state changed to ``if (power_on)``. With the fix it fails from zeros and from seeds 1 and 3:

::

    BENCH FAIL pwr_sw_req rose while pwr_sw_ack was high (at 70375.1 ns)
    BENCH FAIL fabric reset: pwr_sw_req rose before the acknowledge fell (at 83749.1 ns)
    BENCH FAIL 2 failures in run reset_fabric

Results
-------

======================================================= ================================ ================================
Run, ``reset_fabric`` unless stated                     Before                           After
======================================================= ================================ ================================
``signoff run signoff/rbn_core.toml --only gatesim``    seed 3 fails on both netlists    48 of 48 pass on each netlist
``signoff run signoff/triglav_rbn.toml --only gatesim`` seeds 1, 3 fail on both netlists 48 of 48 pass on each netlist
Own build, both synthesized netlists, seeds 1 to 3      pass                             pass
Own build, both synthesized netlists, seeds 4, 7, 8     fail                             pass
Own build, both synthesized netlists, all ones          pass                             pass
Own build, RTL shell and synthesized partition          seed 3 fails                     seeds 1 to 3 and ones pass
RTL, seeds 1 to 3 and all ones                          seed 3 fails                     pass
RTL from zeros, all 12 runs                             not run                          12 of 12 pass
Own builds, the other 11 runs, seeds 1 to 3 and ones    not run                          88 of 88 pass
RTL with the R5 sequencer fault, zeros, seeds 1 and 3   2, 2 and 3 failures              2 failures each
======================================================= ================================ ================================

The before column of the sign-off rows comes from the earlier sign-off run at each level. Both runs after the change end with one failed item, because ``signoff/pending`` still lists the gate-level miss at each level (``nothing fails under the pending row triglav_rbn:gatesim: remove the row``). Those rows must be removed.

Not run
-------

- The whole sign-off run at either level. The lock, bench, coverage and mutant checks were not run after the change.
- Our own builds on the final netlists. Sign-off's gate-level runs cover them.
- The R5 fault was run on the RTL only. It is kept as ``tests/cases/sequencer_stale_ack.sed``, and ``make bench-bad`` (a step of ``make test``) builds the RTL bench with it and expects the first of the failure lines above.
