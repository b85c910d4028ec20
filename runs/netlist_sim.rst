================================
TAP and MBIST Netlist Simulation
================================

1 Benches
=========

``scripts/tap_sim.sh`` and ``scripts/mbist_sim.sh`` simulate the final top
netlist in Icarus, with the partition's own final netlist compiled under
the four ``u_stats`` instances and the behavioural SRAM models of
``tb/models``. The cell models are prepared as in the reset simulation. The
benches share ``tb/netlist/awb_top_harness.vh`` (instance, clocks and core
reset) and ``tb/netlist/tap_tasks.vh`` (TAP master). The master changes
``tms`` and ``tdi`` 1 ns after the falling edge of ``tck``, samples ``tdo``
at the rising edge and follows the IEEE 1149.1 state diagram, so every
cycle also checks that ``tdo`` is low outside Shift-IR and Shift-DR.

``clk`` runs at 0.8888 ns and ``tck`` at 20 ns from a 3.3 ns offset. The
ratio is 22.5025, so the rising edges of ``tck`` walk through the whole
core period. The benches sort the phase of every ``tck`` edge into 16 bins
of the core period, and every run covered all 16. Both resets are asserted
together at power-up and held for one ``tck`` period (20 ns), as the
Aoraki-AWB Specification, section 7.2, requires when they come together.

The TAP bench checks the following against the Aoraki-AWB Interface,
section 7.1:

1. IDCODE read from Test-Logic-Reset without an IR scan.
2. IR length and capture value, and the capture value again on each of the
   16 IR loads.
3. Length and capture value of the data register of all 16 opcodes. The 12
   unassigned opcodes must behave as BYPASS.
4. BYPASS as a one-bit path, a 24-bit marker delayed by one cycle behind a
   captured 0.
5. Reset by five ``tck`` with ``tms`` high from Shift-DR and from Pause-IR,
   each followed by an IDCODE read.
6. ``trst_n`` asserted in Shift-DR, ``tdo`` low while it is low, then an
   IDCODE read.

A register's length is measured by shifting a 24-bit marker in behind the
captured bits and finding the delay at which it leaves on ``tdo``. Lengths
up to 48 bits can be measured.

The MBIST bench runs MBIST through the TAP as in the Aoraki-AWB
Specification, section 8. MBIST_RUN is loaded with 1, done is polled with
one-bit MBIST_STATUS scans (done is shifted out first), the 39-bit register
is read, and MBIST_RUN is loaded with 0, after which MBIST_STATUS and
``bist_done`` must read 0. Every run also checks ``bist_done`` and
``bist_fail`` at the ports and that ``pix_tready`` stays low from the end of
the MBIST_RUN scan until done. Two tests are run side by side from one
compiled image, as listed below.

========= ====================================================================
Test      Sequence
========= ====================================================================
kinds     A clean run, then a stuck read bit in ``u_stats1.u_bank3``
          (fail[11]), ``u_fft_buf2`` (fail[34]), ``u_bias_ram`` (fail[37])
          and ``u_filter_ram`` (fail[36]) in turn, and a clean run. A core
          reset comes before every run after the first, so each run also
          shows that the previous fail bit has cleared. A frame then goes
          through pipe 0.
map       Six runs in which macro i is stuck when bit k of i + 1 is set. The
          six fail vectors give each fail bit the number of the macro behind
          it. The numbers are checked against the interface's order and
          written out for the TAP instruction list.
========= ====================================================================

A fault is a force on the netlist net of read data bit 5 of the macro,
released after the run. The stuck value is 0 for the bank and the bias map
and 1 for the FFT buffer and the filter spectrum in ``kinds``, and 1 in
``map``. ``mbist_sim.sh`` finds the nets in the netlists and writes the
force statements into ``mbist_faults.vh`` in its work folder, because
Icarus cannot force one bit of a model's output register. The design and
the SRAM models are not changed.

The frame after MBIST is the partition bench's MBIST case
(``tests/cases/stats/mbist_*.hex``, written by ``tests/gen_stats_cases.py``
with the reference model): 128 beats of a 32 x 8 frame with its own line,
zone and level settings. After a core reset the bench writes the pipe 0
shadow registers and COMMIT, sets MIN_SUM to 0x3FFFFFF so that no zone
qualifies and the search only reads and clears the four zones, and clears
CTRL.hold. The histogram words are taken at the ports of ``u_stats0``
(``hist_rd_data`` 3 cycles after each ``hist_rd_en``), and all 512 must
equal the model's. FRAMES of pipe 0 must then read 1.

2 Runs on the snapshot netlists
===============================

The runs used the final netlists of the layout of commit 6c393e9 built at
ee172f2: ``awb_top/results/asap7/awb_top/base/6_final.v`` (43,201 cell
instances, SHA-256 664c03364c0a9ac8...) and
``awb_stats/results/asap7/awb_stats/base/6_final.v`` (10,968 cell
instances, 8efca9116c98e204...), in zero-delay mode:

.. code-block:: sh

   scripts/tap_sim.sh   $top_netlist $partition_netlist
   scripts/mbist_sim.sh $top_netlist $partition_netlist

The results are listed below. Times are wall-clock seconds with up to four
simulations running at once.

========= ====== ===== =========== ======= ===== ======
Test      Checks TCK   Core cycles Compile Run   Result
========= ====== ===== =========== ======= ===== ======
TAP       56     1,732 38,966      11      573   PASS
kinds     60     1,593 35,850      11      506   PASS
map       86     1,529 34,398      11      581   PASS
========= ====== ===== =========== ======= ===== ======

The figures measured on the netlist are given below.

======================== ====================================================
Item                     Measured
======================== ====================================================
IDCODE                   0x1A7B0001
IR length, capture       4 bits, 0001
Data register lengths    32 for 0010 (IDCODE), 1 for 1000 (MBIST_RUN), 39 for
                         1001 (MBIST_STATUS), 1 for 1111 (BYPASS) and for the
                         12 unassigned opcodes
MBIST run, core cycles   2,555 or 2,556, from Update-DR of MBIST_RUN to
                         ``bist_done``
MBIST run, TCK           121, from Update-DR to the first capture of done
Fail bit order           fail[i] is macro i of the interface's table, for all
                         38
Frame after MBIST        512 of 512 words equal to the model (188 nonzero),
                         FRAMES 1
======================== ====================================================

The run time agrees with the interface's estimate of about 2,600 core
cycles for the top macros, which set the pace. The core figure includes the
request synchronizer. The TCK figure also includes the done synchronizer
and the 6-cycle step of the polling scans.

Lines from the ``kinds`` and ``map`` tests:

.. code-block:: text

   MBIST RUN 1 clean tck=121 core=2556 done=1 fail=00000000000000000000000000000000000000
   MBIST RUN 2 u_stats1.u_bank3.u_mem tck=121 core=2555 done=1 fail=00000000000000000000000000100000000000
   MBIST RUN 3 u_search.u_fft_buf2.u_mem tck=121 core=2556 done=1 fail=00010000000000000000000000000000000000
   MBIST RUN 4 u_search.u_bias_ram.u_mem tck=121 core=2555 done=1 fail=10000000000000000000000000000000000000
   MBIST RUN 5 u_search.u_filter_ram.u_mem tck=121 core=2556 done=1 fail=01000000000000000000000000000000000000
   MBIST RUN 6 clean after reset tck=121 core=2556 done=1 fail=00000000000000000000000000000000000000
   MBIST INFO frame of 128 beats, 512 histogram words read, 188 of them nonzero in the model
   MBIST RUN 1 code bit 0 tck=121 core=2556 done=1 fail=01010101010101010101010101010101010101
   MBIST RUN 6 code bit 5 tck=121 core=2556 done=1 fail=11111110000000000000000000000000000000

``scripts/tap_list.py`` writes ``handoff/tap_instructions_awb_top.txt``
from the netlists and the two measurement files, which the scripts write
only when they pass. It takes the IR and DR widths from the ``u_tap``
registers of the netlist and stops if they disagree with the measured
lengths, if a fail bit maps to a macro that is not in the netlists or to
one that another bit already names, or if a measurement file was made on
other netlists. The committed list was generated from the runs above, with
the snapshot netlists placed under the ``build/`` paths that ``make
tap-list`` passes.

3 Bad inputs
============

The TAP simulation was run with ``TAP_SIM_ARGS=+idcode=1A7B0002``, which
makes the bench expect a wrong IDCODE. It failed with exit status 1:

.. code-block:: text

   TAP FAIL idcode after both resets: read 0x1a7b0001, expected 0x1a7b0002
   TAP FAIL dr capture of 0010: captured 0x000000001a7b0001
   TAP FAIL idcode after tms reset from Shift-DR: read 0x1a7b0001, expected 0x1a7b0002
   TAP FAIL idcode after tms reset from Pause-IR: read 0x1a7b0001, expected 0x1a7b0002
   TAP FAIL idcode after trst_n in Shift-DR: read 0x1a7b0001, expected 0x1a7b0002
   TAP SIM FAIL: 5 checks failed

The MBIST simulation was run with ``MBIST_SIM_TESTS=kinds
MBIST_SIM_ARGS=+miss``, which makes the bench expect no fail bit from the
run with ``u_stats1.u_bank3`` stuck. It failed with exit status 1:

.. code-block:: text

   MBIST RUN 2 u_stats1.u_bank3.u_mem tck=121 core=2555 done=1 fail=00000000000000000000000000100000000000
   MBIST FAIL run 2 (u_stats1.u_bank3.u_mem) fail bits: read 00000000000000000000000000100000000000, expected 00000000000000000000000000000000000000
   MBIST FAIL run 2 done and fail ports: bist_done 1, bist_fail 1
   FAIL kinds: MBIST END awb_top kinds errors=2
   MBIST SIM FAIL: see the lines above

``tap_list.py`` stopped with exit status 1 on a TAP measurement file edited
to an IR length of 5 and on an MBIST file edited so that fail[36] named
``u_bias_ram``:

.. code-block:: text

   tap_list.py: IR length 5 measured, 4 instruction and 4 shift registers in the netlist
   tap_list.py: two fail bits map to one macro

The first MBIST runs failed two checks of the bench itself, which were
fixed before the runs above:

* ``pix_tready`` was watched from the start of the MBIST_RUN IR scan. After
  a core reset the bank clear ends during that scan, so ``pix_tready`` was
  high for 127 cycles before the request arrived. The window now opens at
  the end of the MBIST_RUN data scan.
* The power-up reset held ``rst_n`` for 4 core cycles, 20 ns before
  ``trst_n`` was asserted. The core side of the MBIST synchronizer then
  sampled the unknown request of the unreset TAP, and the first run
  read done and every fail bit as unknown. Later runs, after a second core
  reset, passed. Both resets are now asserted together for 20 ns.

4 Timing mode
=============

The runs are zero delay. SDF back-annotation was tried and dropped for the
following reasons.

The SDF files were written by OpenSTA ``write_sdf``, one corner a session,
from the two final netlists, the kit's NLDM libraries of the corner, the
typical-only SRAM libraries and the sign-off SPEF of each level (the
partition's read once per instance with ``read_spef -path``). OpenROAD's
``read_verilog`` stops without a technology (ORD-2010), and the top's
``6_final.odb`` holds the partitions as abstracts, so the netlists were read
into the timer directly. The FF file has 212,493 INTERCONNECT and 325,344
IOPATH entries (75.9 MB).

Every ASAP7 cell model has a specify block with zero path delays and
``$setuphold`` and ``$width`` checks, so the cells accept IOPATH delays.
Icarus 13 ignores the timing checks ("Timing checks are not supported").
The SRAM models have no specify block, so their clock-to-output delay
(218 ps in the SDF) cannot be annotated.

Icarus 13's SDF reader needs ``-ginterconnect`` and splits escaped names at
every dot. With the flattened names of the netlists it reported, for
example:

.. code-block:: text

   SDF ERROR: awb_top_FF.sdf:...: Submodule u_search in port path not found!
   SDF ERROR: awb_top_FF.sdf:...: Submodule u_axil_regs in port path not found!

With the escapes removed it stopped at ``u_axil_regs.gain_copy[143]$_DFF_P_``
with a syntax error. A trial on scratch copies in which every escaped name
was rewritten to a plain identifier in both netlists and the SDF got past
the names, and rejected a few hundred interconnects in the part that it
read (at vector top ports and some cell pins). After 34 minutes the
annotation had read about 13 MB of the 75.9 MB file, so the TAP run was
stopped. No SDF run was completed.

At SS an annotated run at 1.125 GHz would not be expected to pass, because
flat timing of this snapshot fails setup in the func and mbist modes by
985.7 ps on 4,521 endpoints. At FF it fails hold by 95.9 ps on 13 endpoints.

5 Not covered
=============

* Delays. The runs are zero delay, so they show function only. Hold and
  setup in the modes that these benches use rest on the sign-off timing.
* ``trst_n`` during a run, ``rst_n`` during a run, and ``tck`` or ``rst_n``
  edges placed at chosen phases of each other. The phases were swept only
  by the drift of ``tck``.
* Faults inside the array other than a stuck read data bit (coupling,
  address or write faults), and more than one fault per macro.
* Test modes ``test_mode`` and ``scan_en`` at 1 together with MBIST. Both
  were held at 0.
* The gains after MBIST. The frame stops after the histogram readout
  because no zone qualifies.

6 Runs on the release 1.0 netlists
==================================

``make signoff`` in the release build (``runs/release_1.0.rst``) ran both
simulations on that build's final netlists, in zero-delay mode:

- TAP: TAP SIM PASS, 56 checks over 1,732 TCK and 38,966 core cycles, TCK
  rising in 16 of 16 phase bins of ``clk``; 445 s.
- MBIST: MBIST SIM PASS, 60 checks over 1,593 TCK and 35,850 core cycles
  on the kinds of macro (a stuck read bit in ``u_stats1.u_bank3``,
  ``u_search.u_fft_buf2``, ``u_search.u_bias_ram`` and
  ``u_search.u_filter_ram`` sets exactly that macro's fail bit; a clean run
  after reset; a frame of 128 beats after MBIST, 512 histogram words read
  against the model), and 86 checks over 1,529 TCK and 34,398 core cycles
  on the order of the 38 fail bits; 121 TCK and 2,555 to 2,556 core cycles
  a run.

No SDF run was made on these netlists; the reason in section 4 stands.
