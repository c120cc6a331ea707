Rebinned samples lost in the RTL as Yosys reads it
==================================================

The first mutant check on the top level failed before it drew a mutant. Its reference run, on the RTL as Yosys reads and writes it back, failed in nine of the twelve bench runs, while the same RTL passed every run in Verilator:

::

    BENCH FAIL first beat of view 0: got 8f2d000000008798 user 0000 last 0, expected 8f2d77d994b58798

Samples 1 and 2 of every rebinned beat were zero. They are written by the row buffer's beat assembly, which stored each lane result with an indexed part-select on the left side, ``collect[16*phase +: 16] <= result``. A four-line module with the same statement, read with ``read_slang`` and written back with ``write_verilog``, gives a write mask built as ``16'hffff << shift`` and the data as an out-of-range part-select of the 16-bit input, which the simulator of the mutant runs evaluates as zero for every phase but the first.

The assembly is now a shift register (``collect <= {result, collect[47:16]}``), which needs no index and no mask. After the change the mutant check's reference run passes, and all twelve bench runs pass on the RTL.

We did not establish whether the fault lies in the reader or in the written-back Verilog, so other indexed part-selects on the left side were checked: the remaining ones in ``rbn_lane``, ``rbn_scheduler`` and the packer use loop constants only.
