===========================
Random-Start RTL Simulation
===========================

1 Check
=======

``scripts/random_start_sim.sh`` (``make random-start``, and a step of CI)
builds the top-level testbench ``awb_top_tb`` on the RTL files of
``designs/awb_top.json`` with Verilator. Every register, memory and
uninitialised bench variable starts at a random value (``--x-initial
unique``, ``--x-assign unique`` and ``+verilator+rand+reset+2``), and the
assertions are compiled in with ``--assert``. The bench holds ``rst_n`` and
``trst_n`` low from time 0 and gives the first core edge at half a period
(0.44 ns), so every concurrent assertion of the RTL is judged from that
edge on, before any reset has reached a register.

The test ``reset_min`` is run once for each seed. It applies the minimum
reset lengths of the Aoraki-AWB Specification, section 7.2, alone and
together, in random traffic and in each core cycle of the MBIST request's
transfer. ``+verilator+seed+N`` draws the start state, and the same N goes
to the bench's own ``+seed``, which draws its stimulus and the TCK phase.
The settings are listed below.

================ ======================== ========================
Setting          Default                  Variable
================ ======================== ========================
Test             ``reset_min``            ``RANDOM_START_TEST``
Seeds            1 to 16                  ``RANDOM_START_SEEDS``
Runs at once     4                        ``RANDOM_START_JOBS``
Time-out per run 300 s                    ``RANDOM_START_TIMEOUT``
Output           ``build/random_start``   ``RANDOM_START_DIR``
================ ======================== ========================

``make random-start`` sets the runs at once to ``NUM_CORES``, which CI
gives as 4. On the RTL before the hold-off of 26553fa, 28 of 64 random
starts tripped ``ready_advances`` (section 2), so 16 seeds miss such a
fault with a chance of about 1 in 10,000.

A run passes when the simulator exits with status 0 and its last line,
apart from Verilator's report, is ``BENCH PASS``, with no ``%Error`` (a
failed assertion or ``$stop``), no ``ERROR`` line of the bench and no
``BENCH FAIL``. A run that times out or prints no start line fails, and so
does a compile error, a missing tool or a missing file. The script prints
a line for each seed and ends with ``RANDOM START SIM PASS`` or with
``RANDOM START SIM FAIL``, the count of failed seeds and the first failure.

The kit's Verilog model of ``ICGx1_ASAP7_75t_R`` reads its inputs through
the delayed nets of its timing checks, which Verilator leaves undriven, so
the clock gate is simulated with the behavioural model in ``tb/models``.
The SRAMs use the memory models there as well.

2 Runs
======

The RTL of b0bb1bf (before the hold-off) was run in a temporary worktree
outside the repository with the script, the clock gate model and the make
target of this change copied in. The RTL of 26553fa was run in the
checkout itself.

.. code-block:: sh

   git worktree add $scratch/before b0bb1bf
   cp scripts/random_start_sim.sh $scratch/before/scripts/
   cp tb/models/ICGx1_ASAP7_75t_R.v $scratch/before/tb/models/
   cp Makefile $scratch/before/
   make -C $scratch/before random-start NUM_CORES=4 BUILD=$scratch/before_build
   make random-start NUM_CORES=4 BUILD=$scratch/after
   RANDOM_START_TEST=axil RANDOM_START_SEEDS="$(seq -s ' ' 1 64)" scripts/random_start_sim.sh

The ``axil`` runs were made with the last command in both trees.

The results are compared below. Times are wall-clock seconds with 4
threads, and the CI step took 72 s in all.

======= ========= ===== ====== ================== ======= ==== ======
RTL     Test      Seeds Failed Assertion          Compile Runs Result
======= ========= ===== ====== ================== ======= ==== ======
b0bb1bf reset_min 1-16  5      ``ready_advances`` 70      11   FAIL
26553fa reset_min 1-16  0      none               60      9    PASS
b0bb1bf axil      1-64  28     ``ready_advances`` 67      1    FAIL
26553fa axil      1-64  0      none               62      2    PASS
======= ========= ===== ====== ================== ======= ==== ======

Lines from the run on b0bb1bf:

.. code-block:: text

   seed 1: FAIL [0] %Error: awb_stats.sv:360: Assertion failed in awb_top_tb.dut.u_stats1.ready_advances: 'assert' failed.
   seed 9: FAIL [0] %Error: awb_stats.sv:360: Assertion failed in awb_top_tb.dut.u_stats1.ready_advances: 'assert' failed.
   seed 10: FAIL [0] %Error: awb_stats.sv:360: Assertion failed in awb_top_tb.dut.u_stats1.ready_advances: 'assert' failed.
   seed 12: FAIL [0] %Error: awb_stats.sv:360: Assertion failed in awb_top_tb.dut.u_stats0.ready_advances: 'assert' failed.
   seed 14: FAIL [0] %Error: awb_stats.sv:360: Assertion failed in awb_top_tb.dut.u_stats0.ready_advances: 'assert' failed.
   RANDOM START SIM FAIL: 5 of 16 seeds, first seed 1: [0] %Error: awb_stats.sv:360: Assertion failed in awb_top_tb.dut.u_stats1.ready_advances: 'assert' failed.

Every failure of both tests came at the first core edge (0.44 ns, printed
as time 0 in the RTL's 1 ns unit), in ``u_stats0`` or ``u_stats1`` in
``reset_min`` and in all four partitions in ``axil``. The internal reset
is asserted through the 2-stage synchronizer, so a partition sees it two or
three core edges after ``rst_n`` falls, and until then ``ready_advances``
judged ``pix_tready`` and ``advance`` at their power-up values. 26553fa
holds the check off until a clock edge has seen the partition's reset low,
and every seed then passes.

``one_per_bank`` did not fire in these runs. A build with the same options
of ``awb_stats.sv`` from 26553fa and ``awb_bank_arb.sv`` from b0bb1bf
passed all 64 ``axil`` seeds, so at RTL its hold-off is covered only by the
passing runs.

3 Not covered
=============

The runs use the RTL at zero delay with behavioural memory and clock gate
models, at the bench's clock period of 0.8888 ns. The netlists from random
starts are judged by the sign-off command's gate-level check, not here.
Only ``reset_min`` is run in CI. ``axil`` was run once for the figures
above, and the other tests of the bench were not run from a random start.
