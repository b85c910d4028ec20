==============================================
Function checks: bench, coverage and mutants
==============================================

1. Runs
=======

Both levels were run with ``signoff run signoff/LEVEL.toml -j 4 --only
lock,design,bench,coverage,mutants``, the partition at commit 3f2cf93 and the
top first at 3f2cf93 and again at b1fca17 with the extended bench (RTL as of
4d8c091 in both). The results are listed below.

========================  ==============  ==============  ==============
Item                      awb_stats       awb_top before  awb_top after
========================  ==============  ==============  ==============
Bench runs passed         11 of 11        12 of 12        12 of 12
Lines covered             100.0%          99.4%           99.4%
Branches covered          99.4%           96.8%           96.8%
Mutants caught, all       27 of 30        16 of 30        26 of 30
Mutants caught, control   20 of 20        13 of 20        18 of 20
Seed 2, all and control   not run         not run         26 and 17
Verdict of the group      pass            mutants fail    pass
========================  ==============  ==============  ==============

2. Mutant route and part-selects
================================

The first mutant run of the top stopped before any mutant was drawn::

   error run: with no mutant on, run test=workload of awb_top_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL ... gain0 pulse
   0x095f10000a3c, expected pipe 0 0x0e83100012d4

The mutant check reads the RTL with Yosys, writes it back as Verilog and
simulates that in Verilator. Three writes in ``awb_search_ctrl`` used a
variable part-select on the left (``zone_sum[26*zone +: 26] <= ...``).
Yosys reads them correctly, as a mask and a shift, but writes the shift back
as a part-select with a negative signed index, which Verilator 5.046
simulates wrongly. A small case showed it (``peak_bin`` 0x2A5 into zone 1
gave ``000000000a`` where ``00000a9400`` is right), and Icarus gives the
right value. A generic-gate netlist of the same front end passed all twelve
runs, so the synthesized design is not affected.

The three writes now loop over constant indices, which is the same function.
The partition's lane mask had been rewritten as a shift for the same reason
earlier. With that, the top's mutant check runs and gives the figures of
section 1.

3. Top bench extended
=====================

The first survivors lay in partition logic that the top bench's frames did
not reach in pipes 1 to 3 (a pixel bit, a zero channel, the per-frame
sampling of a zone split), in engine arithmetic (the Booth digit recode, the
leading-one encoder) and in MBIST start. The ``commit`` run now adds probe
frames on every pipe with full-range channels, zero, dark and clipped
pixels, per-pipe configuration, bias maps under which every score of a zone
ties (so one count more or less moves the gains), and a bin sum whose
reciprocal uses every Booth digit. The bench takes 12.6 s in all.

The remaining survivors of the default draw are a partition MBIST start
that only delays a run which the longer top run hides behind the AND of the
done flags, an FFT drain count that still reaches its end value, an idle
RAM enable, and two reset terms whose effect the bank clear or the next
start erases. Both draws sit exactly at the bar of 26, so a new draw can
fall below it. Gate-level simulation has not been run on the placed
netlists.

4. Top survivors at 34dd5e7
===========================

The top was run again with ``signoff run signoff/awb_top.toml -j 3 --only
mutants`` on the RTL of 34dd5e7, where the gain ports are gated with
``rst_n``, first with the bench of 8e0d445 and then with that of d6d2f0d.
The default draw gave the figures below.

========================  ==============  ==============
Item                      bench 8e0d445   bench d6d2f0d
========================  ==============  ==============
Mutants caught, all       26 of 30        26 of 30
Mutants caught, control   16 of 20        18 of 20
Verdict of the group      pass            pass
========================  ==============  ==============

Mutant 93 inverts ``address == LAST_ADDR`` in ``end_of_element`` of
partition 2's MBIST controller, so every ascending March element stops
after address 0. The run still passed, because after the bank clear every
word already holds the zeros that the skipped writes would leave. The
``mbist`` run now writes a table word into each table RAM and streams a
frame into every partition before its full run, and the mutant fails it::

   ERROR at 8890.1 ns, cycle 10011: MBIST fail bits 0x0000ff0000, expected 0x0000000000

Mutant 95 holds ``status_wait == 2'd0`` at 1, so the fail bits are sampled
again on every ``tck`` edge until they are taken. The ``mbist_fault`` runs
now assert ``rst_n`` 1 ns after each of the ``tck`` edges E0 to E3, E0
being the first edge that sees the synchronized done, and capture
MBIST_STATUS at E4. With ``rst_n`` after E1 the core reset clears done and
the fail bits before E2 while done is still seen at E3, and the mutant
reports a finished run with no fail bit::

   ERROR at 15590.1 ns, cycle 17556: MBIST_STATUS 0x0000000001 at E4, rst_n after E1, expected 0x0000400001

The six survivors that remain change nothing that the ports show, for the
reasons listed below.

======  ==================================================  ==================================================
Mutant  Change                                              Reason
======  ==================================================  ==================================================
0       ``awb_mbist.sv:65``, ``start_q`` of partition 2's   Partition 2's run starts one cycle later.
        controller inverted                                 ``bist_done`` is the AND of all five controllers,
                                                            and the top's run over its 256-word macros ends
                                                            about 1,300 cycles after the partitions'.
6       ``awb_fft2d.sv:202``, bit 1 of                      The changed count runs 0, 3, 6, 5, 4, 7, 10, 9, 8
        ``drain_count + 4'd1`` inverted                     and reaches 8 in the same eight steps. It is read
                                                            only by the comparisons with 8, so the mutant is
                                                            equivalent, but the proof did not finish.
22      ``awb_sram_256x64.sv:24``, ``bist_we | bist_re``    FFT buffer 3 is also read on the MBIST cycles
        stuck at 1 in ``mem_ce``                            without an operation, at the address of the last
                                                            one. No compare takes those reads, and the first
                                                            functional read replaces the data.
28      ``awb_mbist.sv:53``, ``element != 3'd0`` stuck at   Element 0 of partition 2 writes every word twice,
        1 in ``two_ops``                                    which lengthens its run by 128 cycles. The top's
                                                            run hides it as for mutant 0.
90      ``awb_hist_bank.sv:52``, reset of ``update_valid``  ``update_valid`` follows ``req_valid``, which is
        in partition 2, bank 3, lost                        reset, so it is 0 from the second reset edge. A
                                                            write that it lets through on the first edge is
                                                            wiped by the bank clear after the release. Only
                                                            a reset shorter than the minimum of 4 core cycles
                                                            could leave a trace.
91      ``awb_hist_load.sv:44``, reset of ``read_count``    The count advances only while a read runs, and
        lost                                                every start clears it before the first read. A
                                                            stale count drives ``hist_rd_addr`` only while
                                                            ``hist_rd_en`` is low.
======  ==================================================  ==================================================

The draw with ``--seed 2`` and the partition's mutants were not run again.

5. Partition survivors at 7102547
=================================

The partition was run again with ``signoff run signoff/awb_stats.toml -j 3
--only mutants`` on commit 7102547, whose partition RTL and bench are the
same as at ffafe6a. The default draw gave the figures below.

========================  ==============
Item                      awb_stats
========================  ==============
Mutants caught, all       27 of 30
Mutants caught, control   20 of 20
Verdict of the group      pass
========================  ==============

The three survivors all come from the draw over all modules::

   note: survivor 11 (all): rtl/awb_regfile_128x64.sv:30: u_bank2.ren stuck at 1 in 'bist_active ? bist_re : ren', in the logic of u_bank2.mem_ren
   note: survivor 15 (all): rtl/awb_hist_bank.sv:52: u_arb.rst_n stuck at 1 in '!rst_n', in the logic of u_hist6.update_valid
   note: survivor 28 (all): rtl/awb_stats_ctrl.sv:242: u_ctrl.read_q stuck at 1 in 'read_q & (read_zone_q == 2'(k >> 1))', in the logic of u_ctrl.read_en

The eleven bench runs were repeated on the mutated RTL with every output
printed in every cycle and compared with the same runs without a mutant.
Mutant 15 changed no output in any cycle. Mutants 11 and 28 changed
``hist_rd_data`` alone, in 35,505 and 48,699 of the runs' 304,555 cycles,
and never in a cycle in which ``hist_rd_valid`` is high. The Aoraki-AWB
Interface, section 8.2, gives ``hist_rd_data`` a value only in those
cycles, and the top's histogram load takes it only then. Without a mutant
the port already changes in 3,034 of the 4,236 cycles of the workload run
in which ``hist_rd_valid`` is low, with the pixel updates' reads and with
``hist_rd_zone``. The bench therefore checks no value there, and no test
was added.

With the reset shortened to a single clock edge in a copy of the bench,
half the minimum that the partition sees, mutant 15 fails the ``resets``
run::

   ERROR resets cycle 16274: zone 3 addr 0 read 00000000000000000000000000010001, expected 00000000000000000000000000000000

The reasons for each survivor are listed below.

======  ==================================================  ==================================================
Mutant  Change                                              Reason
======  ==================================================  ==================================================
11      ``awb_regfile_128x64.sv:30``, functional read       Bank 2 (zone 1, bank 0) is read in every cycle
        enable of bank 2 stuck at 1 in ``mem_ren``          outside MBIST, at the pixel update address or at
                                                            the registered ``hist_rd_addr``. An update and a
                                                            read-out take the data only in the cycle after
                                                            their own read, which is made anyway. The extra
                                                            reads reach ``hist_rd_data`` only while
                                                            ``hist_rd_valid`` is low, and reads change no
                                                            stored word.
15      ``awb_hist_bank.sv:52``, reset of ``update_valid``  ``update_valid`` follows ``req_valid``, which is
        in bank 6 lost                                      reset, so it is 0 from the second reset edge. The
                                                            write that it lets through on that edge takes
                                                            the place of the wipe of address 0, and the bank
                                                            clear after the release wipes every address. The
                                                            minimum ``rst_n`` of 4 core cycles gives the
                                                            partition at least 2 reset edges. With a single
                                                            edge the write falls in the first cycle of the
                                                            clear, so address 0 of zone 3 is never wiped.
28      ``awb_stats_ctrl.sv:242``, ``read_q`` stuck at 1    Bank 1 (zone 0, bank 1) is read at the registered
        in ``read_en[1]``                                   ``hist_rd_addr`` in every cycle in which the
                                                            registered ``hist_rd_zone`` is 0. As for mutant
                                                            11, the extra reads reach ``hist_rd_data`` only
                                                            while ``hist_rd_valid`` is low. The zero written
                                                            behind a read and ``data_zero`` still follow the
                                                            real ``read_q``.
======  ==================================================  ==================================================

The draw with ``--seed 2`` was not run. The comparison of outputs was made
outside the repository and is not part of the bench.
