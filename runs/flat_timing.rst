Flat timing across the hierarchy
================================

Sign-off times ``triglav_rbn`` with ``rbn_core`` as a block, by its Liberty view, so it never sees a path that crosses the ``u_core`` boundary with the core's real cells. We time the two levels flat in OpenSTA with our own script. The core's netlist defines module ``rbn_core``, the top's netlist has ``u_core`` as an instance of it, and ``link_design triglav_rbn`` gives one design. Each level's SPEF is read at its own place (the core's with ``read_spef -path u_core``). The top's ``constraints/triglav_rbn.sdc`` is read once per mode, and ``constraints/rbn_core.sdc`` is not read.

::

    make flat-timing            # final netlists and sign-off's SPEFs, every mode, slow and fast
    make flat-timing-bad        # the core's SPEF without bank 7 must fail the annotation check

``scripts/flat_timing.sh`` runs one ``sta`` session for each mode and corner (two at a time, one thread each) and writes ``build/flat/final/summary.rst``. It exits 0 when no slack is negative, 1 on a negative setup, hold or pulse-width slack, and 2 when a session could not be judged. The make variables ``FLAT_TOP_NETLIST``, ``FLAT_CORE_NETLIST``, ``FLAT_*_SPEF_SLOW``, ``FLAT_*_SPEF_FAST`` and ``FLAT_OPTIONS`` point it at other files. By default they name sign-off's ``layout/final.v`` and ``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` under ``build/signoff/triglav_rbn`` and ``build/signoff/rbn_core``.

Each session reads the kit's standard-cell and bank Liberty of its corner as shipped, so the bank's ``A_DOUT`` limit of 6.4e-14 pF stands. Its violations are counted in their own column and are not a timing result.

What the top's constraints need flat
------------------------------------

The top's SDC reads its mode from the Tcl variable ``SIGNOFF_MODE`` (the environment variable alone leaves it in its flow mode), and it propagates the clocks and sets its port delays on the tree once ``clock_tree_built`` is 1. It sets the 5% derates and every clock's uncertainty itself. The script checks both in the constraints as read (``constraints.sdc`` in each session folder) and adds whatever is missing. A copy of the SDC without derates and uncertainty gave the same figures as the SDC.

Four things did not carry over as written.

- The SDC joins hierarchy levels with ``?`` (``u_seq?u_busy_sync?meta*/D``), which OpenROAD matches to the ``/`` in a flattened name. OpenSTA reading Verilog keeps that ``/`` as an escaped divider, and ``?`` never matches it. Read as written, every such pattern matched nothing (10 in func_on). The script reads a run-time copy in which each of the 22 joints is spelled ``/``. ``rbn_core.sdc`` reads cleanly in ``sta`` with the same change.
- Six exceptions end at ``u_core`` pins (``core_rst_n``, ``ijtag_rst_n`` and the register bridge pins, on lines 186, 187, 189, 190, 214 and 215). Flat these pins are hierarchical, and ``sta`` drops the exceptions with ``Warning 1551 ... is not a valid endpoint``. The register bridge paths were then timed as synchronous hclk to core_clk paths at -6.60 ns. The script applies each such line again with ``-through`` in place of ``-to``, which gave +4.81 ns on the same path against its 11.111 ns bound.
- The core's own crossings (the START synchronizer, the status synchronizer and the FAIL_ADDR capture into the TDR) are bounded only in ``rbn_core.sdc``. The script repeats those three bounds on the same pins under ``u_core``, with the core's scan data bound outside shift. Without them, 196 endpoints were timed as synchronous tck and core_clk paths and setup was -3.051 ns with 184 failing endpoints.
- Port budgets count from the register nearest the mean arrival of its clock. Flat, that mean includes the core's registers (7,385 of the 7,814 on core_clk), where sign-off's top run sees only the shell's. The script prints the reference pin of every clock and the mean arrival at each level's registers, so that the shift can be judged once the trees are built.

Clocks
------

Neither SDC creates a generated clock. ``core_clk`` reaches the core through the shell's gate ``u_core_clock_gate`` and, inside, through the eight row-buffer gates of the packer. Flat, 7,385 registers under ``u_core`` are on ``core_clk`` and 326 on ``tck``, the same counts as the core's netlist alone with ``rbn_core.sdc``. In func_off the case analysis on the gate stops the core's clock, so 14,996 pins under ``u_core`` are unclocked or unconstrained. The script accepts that in func_off alone, and only under ``u_core``. The values that ``rbn_core.sdc`` holds at the core's ports (``test_mode`` and ``scan_en``, and in scan shift the two resets) arrive at every load inside the core through the shell's logic, in every mode.

Clocks of different periods are asynchronous in this design, so the script fails on any setup path between them that is not bounded. In scan shift all three clocks run at 20 MHz from one tester clock, and those paths are timed as they stand.

Run on the placed netlists
--------------------------

No level is routed yet, so the script was run on the placed databases of both levels (``3_place.odb``). Each was written out with OpenROAD (``read_db``, ``write_verilog``) into ``build/flat/placed``, with an estimated SPEF from the same session (``source setRC.tcl``, ``estimate_parasitics -placement -spef_file``). The estimate has one set of RC values, so the fast corner reads the same SPEF as the slow one. There is no clock tree at placement, so clocks are ideal (``--ideal-clocks``).

::

    make flat-timing FLAT_TOP_NETLIST=build/flat/placed/triglav_rbn.v FLAT_CORE_NETLIST=build/flat/placed/rbn_core.v \
      FLAT_TOP_SPEF_SLOW=build/flat/placed/triglav_rbn.spef FLAT_TOP_SPEF_FAST=build/flat/placed/triglav_rbn.spef \
      FLAT_CORE_SPEF_SLOW=build/flat/placed/rbn_core.spef FLAT_CORE_SPEF_FAST=build/flat/placed/rbn_core.spef \
      FLAT_OPTIONS="--ideal-clocks --out build/flat/placed_estimated"

Placed netlists, estimated SPEF, ideal clocks (slack in ns; the boundary columns give the worst setup and hold slack of paths through the inputs and the outputs of ``u_core``):

========== ====== ========= ========= ======= ======== ======== ======= ============== =============== ========== ===========
Mode       Corner Setup WNS Setup TNS Failing Hold WNS Hold TNS Failing Into core S/H  Out of core S/H A_DOUT cap Unannotated
========== ====== ========= ========= ======= ======== ======== ======= ============== =============== ========== ===========
func_on    slow   +0.901    0.000     0       -0.728   -913.149 1,767   +3.177/+2.059  +4.333/+1.907   768        1
func_off   slow   +2.712    0.000     0       +0.480   0.000    0       +17.110/+2.368 none            768        1
scan_shift slow   +4.808    0.000     0       -0.728   -913.253 1,767   +4.808/+0.626  +6.909/+0.978   768        1
mbist      slow   +0.901    0.000     0       -0.728   -913.149 1,767   +3.177/+2.059  +4.333/+1.907   768        1
func_on    fast   +4.533    0.000     0       -0.303   -385.956 1,805   +7.449/+1.022  +7.691/+0.707   768        1
func_off   fast   +4.533    0.000     0       +0.168   0.000    0       +22.297/+1.131 none            768        1
scan_shift fast   +8.516    0.000     0       -0.303   -385.918 1,805   +8.516/+0.223  +10.236/+0.372  768        1
mbist      fast   +4.533    0.000     0       -0.303   -385.956 1,805   +7.449/+1.022  +7.691/+0.707   768        1
========== ====== ========= ========= ======= ======== ======== ======= ============== =============== ========== ===========

The same netlists without any SPEF (pin loads only) gave setup +1.033 ns at slow and +4.998 ns at fast in func_on and mbist, and hold -0.754 ns at slow and -0.313 ns at fast.

- Setup is met in every mode. The worst path is inside the core, into the lane's tap registers (``u_core/g_lane[0].u_lane/tap[5]``). The worst path into the core runs from the shell's ``u_stream/stream_enable`` to the core's input skid register, and the worst out of it from ``u_core/u_regs/enable`` to the shell's busy synchronizer in ``u_stream``.
- Every hold miss is at a bank's inputs (``A_DIN``, ``A_BIST_DIN``, the addresses and enables; -0.73 ns at slow on ``A_BIST_DIN``), which need about 1 ns of hold. The late branch that meets it is built with the clock tree, so these figures say nothing yet. Hold across the boundary is met.
- func_off has no path out of the core, since the clamps are held, and mbist equals func_on, since the top's SDC differs between them only inside the core.
- The one unannotated driver is the top's input ``ahb_htrans[0]``, to which the estimate wrote no net.
- Every ``A_DOUT`` pin breaks the kit's 6.4e-14 pF limit (768 pins). Besides these, one slew is over its limit at slow (``A_BIST_DIN[54]`` of bank 10, 0.62 ns against 0.60 ns), and nothing at fast.

As a check of the annotation, the core's reset recovery path into ``g_bank[11].u_slice/u_bank/dout[59]`` has +3.53 ns flat and +3.53 ns in the flow's own report of the placed core.

The eight sessions took 106 s, two at a time.

Final netlists
--------------

``make flat-timing`` on the first full pass (``first_pass.rst``): each level's ``layout/final.v`` and the SPEF of each corner from its sign-off run, clocks propagated.

========== ====== ========= ========= ========== ======== ======== ========= ============= =============== =========== ========== =============== =========== ============= ======
Mode       Corner Setup WNS Setup TNS Setup ends Hold WNS Hold TNS Hold ends Into core S/H Out of core S/H Pulse width A_DOUT cap Cap/slew/fanout Unannotated Unconstrained Result
========== ====== ========= ========= ========== ======== ======== ========= ============= =============== =========== ========== =============== =========== ============= ======
func_on    slow   -0.725    -3.743    10         -0.061   -0.174   6         1.451/1.890   4.186/0.868     0           768        3/8/17          0           0             miss
func_off   slow   1.859     0.000     0          0.267    0.000    0         6.196/1.890   n/a/n/a         0           768        3/8/17          0           0             met
scan_shift slow   4.135     0.000     0          -0.061   -0.174   6         4.135/0.248   8.411/0.716     0           768        3/8/15          0           0             miss
mbist      slow   -0.725    -3.743    10         -0.061   -0.174   6         1.451/1.890   4.186/0.868     0           768        3/8/17          0           0             miss
func_on    fast   4.591     0.000     0          -0.230   -13.914  121       7.280/0.705   8.392/0.111     0           768        0/0/17          0           0             miss
func_off   fast   4.287     0.000     0          0.045    0.000    0         9.312/0.705   n/a/n/a         0           768        0/0/17          0           0             met
scan_shift fast   8.679     0.000     0          -0.230   -13.914  121       8.679/0.012   11.340/0.111    0           768        0/0/15          0           0             miss
mbist      fast   4.591     0.000     0          -0.230   -13.914  121       7.280/0.705   8.392/0.111     0           768        0/0/17          0           0             miss
========== ====== ========= ========= ========== ======== ======== ========= ============= =============== =========== ========== =============== =========== ============= ======

- The setup miss is inside the partition (bank 0's read register to the lane's tap register) and equals the partition's own run, -0.725 ns.
- Flat, the port delays on ``core_clk`` count from a reference pin inside the partition, whose mean arrival (2.400 ns) is earlier than the shell's registers' (2.702 ns). The 121 hold misses at fast are on the shell's stream input registers behind those ports. The top's own run, which counts from the shell's registers, meets hold there (+0.045 ns). Which reference is right for the chip is open.
- The first run counted 216 drivers with no load as unannotated (the tree builder's dummy loads and ``ahb_htrans[0]``) and failed every session. Such drivers are now noted and not counted, and ``make flat-timing-bad`` still fails on the annotation alone (1,573 drivers).
- In func_off the first run stopped on the mean arrival of the stopped core clock. Pins with no finite arrival are now skipped.

Bad input
---------

``tests/cases/spef_lost_slice.awk`` drops every net of bank 7 from the core's SPEF (1,399 of 42,735 nets), as a SPEF from another layout would. ``make flat-timing-bad`` runs func_on at slow on it and expects exit 2 with one failure, the annotation::

    FAIL annotation: 1400 drivers unannotated or partly annotated, over 10
    FLAT TIMING FAIL: a session could not be judged, see build/flat/bad/run/*/flat_timing.log

The two SPEFs swapped by hand also failed, with 201,186 and 20,472 reader warnings and 47,242 unannotated drivers. A missing file fails at once (``FAIL missing file ...``).

Left out
--------

- With propagated clocks the port delays count from a register that may lie in the core. How far this moves the top's port budgets from sign-off's is printed but not judged.
- Hold in scan shift between the three clocks, and on scan data pins in every mode, is timed as the SDC leaves it, against the same 20 MHz edges.
- The annotation limit is 10 drivers with a load. The final SPEFs left none.
- Recovery and removal count in setup and hold slack, and pulse width in its own count. Clock gating checks are the gate cells' own Liberty checks.
