Release sign-off
================

A release of the tracker image is signed off by a set of scripts in ``flow/signoff`` that run on the full design, outside CI, from a clean checkout. Each script prints its progress, ends with a ``PASS`` or ``FAIL`` line and exits non-zero on a failure. A script that cannot run (a missing tool, file or report line, a line it cannot parse, a crash or a time-out) also fails. None of them passes ``--timing-allow-fail`` or ``--lpf-allow-unconstrained`` to nextpnr, and none of them eases a bar.

Running a release
-----------------

You start from a clean checkout with the tools on ``PATH`` and run:

    make release

It builds the netlist once (``make synth``), then runs CI (``make test``) beside the sign-off (``make signoff``). The sign-off runs the self-test first, then the four seeds and the long simulations side by side, and checks the routed crossings of every seed last. Everything is written under ``build/``, and ``build/signoff/`` holds the sign-off runs. Set ``SIGNOFF_BUILD`` to another folder to keep a second set of sign-off runs apart from the first. Each step also has its own target.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Run time
   * - synthesis
     - ``make synth``
     - 7 min
   * - self-test of the timing and crossing checks
     - ``make signoff-selftest``
     - 4 min
   * - place and route, four seeds, bitstream of each passing seed, timing summary
     - ``make seeds``
     - 61 to 100 min per seed on one core, the seeds in parallel (third release 1.1 run), and about 42 min for the seed that the earlier time-based router watch stopped
   * - routed crossings, each seed that finished routing
     - ``make signoff-crossings``
     - 45 s per seed
   * - netlist cases, built once and run side by side
     - ``make signoff-netlist``, ``signoff-netlist-clock-loss``, ``signoff-netlist-reset``, ``signoff-netlist-reset-qspi``
     - 23 min to build, then 88 min for ``basic``, 86 min for ``clock_loss_tracking`` and 52 min for ``reset_mid_batch`` (third release 1.1 run, beside the seeds)
   * - line coverage
     - ``make signoff-coverage``
     - about 20 min for the cases of ``tests/cases``
   * - four-state run
     - ``make signoff-four-state``
     - 8 min for the clean run, 13 min with the three planted runs
   * - full-length rates
     - ``make signoff-full-length``
     - about 16 min (102 ms simulated)
   * - worst-case rate
     - ``make signoff-worst-rate``
     - about 20 min

The release passes when every step passes. Record each run in ``runs/``, failed ones too.

``make synth`` runs ``flow/check_synth_log.py`` on the yosys log after every synthesis. It fails when the log is missing or lacks its ``End of script`` line, and when yosys reports multiple conflicting drivers for any signal, which means that more than one process assigns the same register bits, and the netlist need not behave as the RTL simulates. A netlist that fails is renamed ``talus_top.json.rejected``, so the next ``make`` synthesizes again.

Checks and bars
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Bar
   * - timing
     - ``timing_summary.py``
     - the committed seed (1) and at least one of seeds 2 to 4 meet every clock, with no hold violation, and the committed seed has a packed bitstream
   * - crossings
     - ``check_crossings.py``
     - every listed crossing is found, every cross-clock input is listed, every routed delay is below its bound
   * - netlist cases
     - ``netlist_smoke.sh``
     - ``basic``, ``clock_loss_tracking``, ``reset_mid_batch`` and ``reset_qspi`` pass on the synthesized netlist, each channel compared word for word
   * - coverage
     - ``coverage.sh``
     - 90% of the RTL lines, every case passing
   * - four-state
     - ``four_state.sh``
     - the short case passes under Icarus, and three planted unknown outputs are each caught
   * - rates
     - ``full_length.sh``
     - every batch of 384 points per camera ends before its cut, neither late nor cut, and the SRAM traffic of every frame period stays within the usable 105 M words/s
   * - worst-case rate
     - ``full_length.sh tb/signoff/cases/worst_rate --worst-case``
     - as for the rates, with every point at eight passes on every level in the model, and the SRAM traffic during every batch within 105 M words/s

Timing of the seeds
-------------------

``flow/pnr.sh`` places and routes one seed into ``build/pnr/seedN`` with the real pins and writes ``nextpnr.log``, ``report.json`` and ``talus_top.sdf``, then packs ``talus_top.bit`` when nextpnr succeeds. nextpnr has no time limit of its own, and a congested placement can route for hours, so ``flow/pnr.sh`` runs it under ``flow/pnr_watch.py``. The watch follows the router's progress table in the log and stops a seed whose remaining arcs have fallen by fewer than 400 over the last 10,000 arcs processed (the ``IterCnt`` column). Once fewer than 800 arcs remained at the start of the window, half of them is enough, because the last arcs of a converging route can take longer than one window. The router's arc counts are the same for a given netlist and seed on every machine and under any load (seeds 1 and 3 of the second and third release 1.1 runs printed identical columns at different times), so the verdict does not depend on the machine. The time columns are not read. Every converging seed of releases 1.1 and 1.2 and of the seventh full-size run lost at least 871 arcs in every window, 2.2 times the bar, and the rule stops every seed that the earlier watch stopped, 4,000 to 47,000 arcs processed sooner (``runs/router-watch.md``). A wall-clock limit of ``PNR_LIMIT`` seconds (14,400 by default) stops any run as a backstop. Note that this limit does depend on the machine. The routed seeds of release 1.2 took up to 3,674 s in all, so on a machine about four times slower you must raise ``PNR_LIMIT``. A stopped seed counts as failed, and a progress line that the watch cannot parse, or whose arcs-processed count does not increase, stops the run too. ``make test`` replays the router logs of ``tests/cases/pnr_watch`` through the watch (``flow/pnr_watch_test.sh``). It must stop the two stalled routers at their stated points, let four converging ones finish, one of them with every time stretched fivefold, and fail on the two malformed tables. Earlier flows stopped a seed after a fixed 6,000 s, and then when its remaining arcs fell by less than 2% over 900 s of router time. Both rules would stop a converging seed on a slower machine (``runs/release-1.1.md``, ``runs/router-watch.md``). ``make signoff-crossings`` (``flow/signoff/check_crossings_seeds.sh``) checks every seed that finished routing, and fails when one of them fails, when the committed seed was not checked, or when no other seed was. ``timing_summary.py BUILD SEEDS...`` reads each seed and prints, per clock, the target and achieved frequency and the setup slack (period at the target less period at the achieved frequency), then the worst setup slack, the hold violations, the LUT4, ``TRELLIS_FF``, ``TRELLIS_COMB``, ``DP16KD``, ``MULT18X18D`` and ``TRELLIS_IO`` counts, the bitstream size and the run time that ``flow/pnr.sh`` printed into ``build/pnr-seedN.out``.

After the I/O register check, ``flow/pnr.sh`` draws the placement by unit, lists the SRAM address stage hops and checks the reset path to the SRAM control pins, and the seed fails when any of these scripts fails or cannot run.

``flow/placement_units.py ROUTED.json OUT.png`` reads the cell names and ``NEXTPNR_BEL`` sites of the routed design and paints every logic tile in the colour of the unit with the most cells there, channel A in full colour and channel B pale. It prints the legend in the order of the swatches under the die, then a table of every unit with its cell count, median tile and the box of its 5th to 95th percentile tiles. The unit of a cell comes from the instance path of its name. The FIFOs count with the SRAM controller, and the cells that nextpnr adds to carry chains take the unit of their slice or tile. The seed folder keeps ``units.png`` and ``units.txt``.

``address_stages.py --sdf SDF --log LOG`` traces, for each channel and each of the 21 address bits, the routed path from ``command_addr`` to ``address_stage[1]``, from there to ``address_stage[2]`` and from there to the address pin register. It prints the worst bit of each hop with its clock-to-out, routing and setup at the maximum SDF figures, and the slack against the ``clk_sram`` period. It fails when a hop or a bit is missing or a hop reaches the period. The seed folder keeps ``address_stages.txt``.

``reset_delay.py --sdf SDF --log LOG --netlist ROUTED_JSON`` traces the routed path back from the preset (``LSR``) of the ``CE_N``, ``WE_N`` and ``OE_N`` pin registers of both banks to the output of the ``RESET_N`` input buffer. It follows routed nets, LUT arcs and the set or reset of each flop on the way, takes the maximum SDF figures and compares the worst path of each pin with the routed budget of the reset allowance in ``interface.rst``, which it reads from that table. The SDF file does not say whether a reset is asynchronous, so the check reads ``SRMODE`` of every flop on the path and of every pin register from the routed netlist (``talus_top_routed.json``). A flop with ``SRMODE`` set to ``LSR_OVER_CE`` acts on its reset only at a clock edge, which the allowance does not count, so the path may pass only a flop or pin register with ``ASYNC``. In the device's cell library, ``OFS1P3BX`` and ``OFS1P3DX`` map to ``TRELLIS_FF`` with ``ASYNC``, and ``OFS1P3JX`` and ``OFS1P3IX`` with ``LSR_OVER_CE``. nextpnr-ecp5 0.11 copies the mode into the ``SRMODE`` of the ``SIOLOGIC`` cell when it packs the register into the I/O cell. It fails when a pin register, a path, a file, a netlist cell or its ``SRMODE`` is missing, when a flop on the path or a pin register resets synchronously or has a mode it does not know, when an SDF line or a table row cannot be parsed, when the table does not add up, when a path passes more flops than the table counts, or when a path is longer than the budget. ``--endpoint stage`` measures a design without the preset up to the reset of the flop in front of each pin register, and always fails. The seed folder keeps ``reset_delay.txt``. ``make test`` runs the check on the small SDF files of ``tests/cases/reset_delay`` (``flow/reset_delay_test.sh``), which it must pass or fail as their table lists.

nextpnr logs only the worst path of each clock, so ``worst_paths.py --sdf SDF --netlist ROUTED_JSON --log LOG --clock clk_trk`` lists the worst setup paths between the registers of one clock from the routed delays, one per endpoint, with its slack, logic levels and routing and logic delay, and with ``--group-depth 2`` counts the endpoints of each unit under ``--threshold`` (1.0 ns). Each clock pin gets the routed delay of its clock net, which nextpnr 0.11 writes as zero, and ``--match-log`` fails unless the worst path is the routed critical path of the log within 0.1 ns, as it was on seeds 1, 2 and 4 of release 1.2 (about 40 s and 1.2 GB each). Where nextpnr's endpoint differs from the worst but its path lies within the tolerance of both figures, the two count as a tie and the check passes, as on seed 4 of ``runs/pnr-eighth.md``, where two enables of one register differ by 2 ps. ``flow/pnr.sh`` keeps the 30 worst ``clk_trk`` endpoints of every routed seed in ``worst_paths.txt`` as a report, without ``--match-log``.

The timing summary takes the clock targets from the log lines ``constraining clock net`` and ``Derived frequency constraint``, and only the analysis after ``Routing complete.`` counts. Each of ``cam_a_pclk``, ``cam_b_pclk``, ``clk_sram``, ``clk_trk`` and ``qspi_sclk`` must have a result, the achieved figure must exceed the target, and the clocks of the log and of ``report.json`` must agree. A seed whose routing did not complete, whose log does not end with ``Program finished normally.``, or whose ``flow/pnr.sh`` exit status is not zero fails. ``--committed``, ``--clocks`` and ``--min-seeds`` change the committed seed, the clock list and the number of seeds required (4).

What nextpnr 0.11 checks for hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr computes a hold slack for every register input as the shortest data arrival (clock-to-out, routing and logic at the minimum delay figures of speed grade 8) less the hold time of the input. It logs ``N Hold/min time violations`` followed by one ``Hold/min time violation for clock`` line per path, only when N is above zero, and exits non-zero. ``report.json`` has no hold figure, so the summary counts those log lines and takes their absence as zero only in a log that shows the routed analysis. Note the limits of that check:

* The global clock network enters the analysis with zero delay (every ``CLKO`` arc in the SDF is ``0:0:0``), so clock skew is not part of it.
* There is one corner, speed grade 8 at its own delay figures. No fast corner and no derate are applied.
* Paths between unrelated clocks are not timed for hold or setup. Every PLL output counts as its own clock. ``check_crossings.py`` bounds these paths.
* nextpnr does no I/O timing. The port budgets are in ``budgets.rst``.

Clock crossings
---------------

``check_crossings.py`` reads the routed delays from the SDF that nextpnr writes, the register names from the synthesized JSON netlist (nextpnr keeps the cell names of the netlist) and the clock targets from the nextpnr log. It traces every timed input of every register, block RAM and LUT RAM back through routing and logic to the registers that launch it, and keeps the paths whose launching clock differs from the capturing clock. Inputs from device pins are not crossings. An asynchronous source inside the device (the PLL ``LOCK`` output) is one.

Every register that launches into a cross-clock input is judged on its own, so a listed register and an unlisted one that reach the same input are two paths. Each path must match one line of ``flow/signoff/crossings.txt``, which lists the crossings of ``clocking.rst`` by kind. A ``sync``, ``gray`` or ``reset`` line names the synchronizer stage that receives the crossing, so whichever flop of a two-flop chain has the cross-clock input is its first stage. A ``bus``, ``ram``, ``phase`` or ``async`` line names the register or RAM that launches the crossing. Only the launching and capturing cells count, never a net between them, so a path that passes a net named after a listed bus is still judged by its own source. A cell is known by the names of the register it implements, its cell name, its RTL file as ``@rtl/...`` and its instance path with that file (``channel_a.buffer_manager@rtl/memory/buffer_manager.v``). The file forms serve the registers whose names synthesis removed, and a fourth field then limits the capturing cells in the same way. ``{channel}`` stands for both ``channel_a`` and ``channel_b``, in both fields. The first matching line decides. The check fails on a path that no line matches, on a path that two lines of a different kind or latency match, on a line that matches nothing, on a delay at or above its bound, when it finds no synchronizer at all, and on any SDF line it cannot parse.

The delay of a path is the clock-to-out of its source, the routing and logic to the capturing pin, and the setup time of that pin, all at the maximum SDF figures.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bound
     - Reason
   * - ``sync``
     - one destination period
     - the first stage must settle within the cycle it has to resolve in
   * - ``gray``
     - the shorter of the two periods
     - bits of a Gray pointer must arrive within one increment of each other
   * - ``reset``
     - one destination period, on the ``LSR`` pin
     - the release must reach both stages within one cycle, so the second stage leaves reset before the first can pass it a one
   * - ``bus``
     - two destination periods
     - the capture happens at the earliest two destination edges after the toggle reaches the first synchronizer stage
   * - ``ram``
     - two destination periods
     - a FIFO entry is read no earlier than two read edges after its pointer is seen, and a table half only after its pulse
   * - ``phase``
     - ``clk_sram`` period less the lag of ``clk_sram_rd``
     - the read word is captured on ``clk_sram_rd`` and taken on the next ``clk_sram`` edge
   * - ``async``
     - none, reported only
     - ``LOCK`` is read in ``STATUS``, and it is high whenever ``clk_trk`` logic is out of reset

The ``phase`` kind is unused since the SRAM read capture moved to ``clk_sram``. The script derives its window only when the nextpnr log names a ``clk_sram_rd`` clock, which the design no longer has.

Block RAMs with a different clock on each port cross inside the cell. They are listed by their ``ram`` line without a delay, because the routed design holds no path for the crossing. A LUT RAM is treated as a source clocked by its write clock, with its longest read arc as the clock-to-out, which approximates the write-to-read time.

Netlist smoke test
------------------

``netlist_smoke.sh [verilator|icarus] [CASE]`` runs one case (``basic`` by default) with the top-level testbench on the netlist that ``make synth`` wrote to ``build/synth/talus_top.json``, which is the netlist that place and route reads. ``NETLIST_JSON`` names another one. The case runner generates the vectors and judges the run as for the RTL.

The simulation is built by ``netlist_build.sh [verilator|icarus]``, which checks the cell models below, writes the JSON netlist as Verilog to ``build/signoff/netlist`` and compiles it with the testbench. ``netlist_smoke.sh`` keys that build on the contents of the netlist, the testbench, the cell models and the build script, and rebuilds only when the key changes. The four netlist targets of the release run side by side on one build. The first case to start builds under a lock, and the others wait for it. The Verilator build takes about 13 minutes.

The cases are chosen for what synthesis can change. Synthesis merges flops with the same inputs, and it has merged the reset synchronizers of the two channels once, so ``clock_loss_tracking`` (camera A lost while both channels track) shows that a loss still resets one channel alone, and ``reset_mid_batch`` (``RESET_N`` in mid-batch, with the SRAM command check of the testbench) shows that every domain of the netlist enters and leaves reset as the RTL does. ``reset_qspi`` resets the QSPI front end alone, by a transfer that ``CS_N`` cuts short before every host access, while both channels track. Whole transfers cannot show a lost clear on bit 0 of the bit counter, because a write takes 14 clocks and a read 22, so that bit is already 0 when ``CS_N`` rises.

The netlist holds the vendor cells below, and each needs a simulation model:

.. list-table::
   :header-rows: 1

   * - Cell
     - Model
     - Checked by
   * - ``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
     - yosys's ``ecp5/cells_sim.v``
     - not checked here
   * - ``TRELLIS_IO``, ``DELAYG``
     - ``tb/signoff/trellis_io.v`` and the I/O models of ``tb/models``
     - the pin cells with their I/O registers and input delay against ``BB``
   * - ``EHXPLLL``, ``ODDRX1F``
     - ``tb/models``
     - the RTL cases
   * - ``MULT18X18D``
     - ``tb/signoff/mult18x18d.v``, unregistered and with input and output registers on ``CLK0``
     - 4,000 products of each signedness, and the registered form against ``track_mult`` cycle by cycle
   * - ``DP16KD``
     - ``tb/signoff/dp16kd.v``, equal port widths or a 36-bit write and read pair, read register alone or with the output register, no initial contents
     - the block RAM shapes of the design, RTL against netlist, the FIFO memory with its output register included

Note that yosys 0.69 ships ``DP16KD`` in ``cells_sim.v`` as an empty black box. A netlist simulated with it reads nothing from any block RAM (zero under Verilator, ``z`` under Icarus) and still builds and runs. The script therefore joins yosys's cell files into one library in the build folder without that black box and without ``TRELLIS_IO``, and takes ``DP16KD`` from ``tb/signoff/dp16kd.v`` and ``TRELLIS_IO`` from ``tb/signoff/trellis_io.v``. yosys's ``TRELLIS_IO`` compares ``T`` with ``z``, which Verilator does not accept, and under Icarus it reads ``x`` on a pad whose ``T`` is set at time zero. ``DELAYG`` is the fixed 1.8 ns (72 taps of 25 ps) of ``tb/models/delayg.v``, as in the RTL runs. The multiplier and block RAM models both stop the run on a configuration they do not model.

The block RAM model is checked before the netlist is compiled. ``tb/signoff/ram_check_design.v`` holds ``ram_2c`` at 18, 9, 4, 36 and 72 bits on two clocks, both line buffers of the corner detector and a one-clock memory that reads the old word on a same-address write. It is synthesized with ``synth_ecp5`` (22 ``DP16KD``), and ``tb/signoff/ram_check.v`` runs the RTL and the netlist side by side under Icarus for 40,000 write cycles and compares about 260,000 reads. The check fails with the black box, with the two halves of the 36-bit mode swapped, and with the 9-bit lane mask and read picked by the wrong address bit.

The build script lists the cell types of the netlist and fails on any type that no model file defines.

Coverage
--------

``coverage.sh`` builds the Verilator simulation with ``--coverage-line``, runs every case of ``tests/cases`` that has a ``scenario.txt`` through ``tb/top/run_case.sh``, merges the data with ``verilator_coverage`` and prints the lines and hits of every file under ``rtl/``. It fails below 90% of all RTL lines, when a file with an ``always`` or ``initial`` block has no data, and when a case fails, because a failed run writes no coverage. A file of instances and continuous assignments only (``clock_gen.v``, ``reset_ctrl.v``, ``track_engine.v``) has no line that Verilator counts, and is listed as such. ``COVERAGE_CASES`` limits the run to the named cases for a trial, which does not count as a sign-off.

Four-state run
--------------

``four_state.sh`` runs ``tb/signoff/cases/four_state`` (two cameras of 64x64, three frames) under Icarus with ``tb/signoff/tb_signoff.v`` around the testbench. The testbench arms its four-state check 7 us after ``RESET_N`` rises and fails at once on an unknown or high-impedance ``vid_*_lv``, ``vid_*_fv``, ``sram_*_ce_n``, ``sram_*_we_n``, ``sram_*_oe_n`` or ``irq``. The clean run must pass. The script then forces ``irq`` to ``x`` at 10.5 us, ``vid_a_lv`` to ``x`` at 200 us and ``sram_b_oe_n`` to ``z`` at 400 us, one run each, and each run must stop with the four-state message, which shows that the check is armed from the start to past the first frame.

Full-length rates
-----------------

``full_length.sh`` runs ``tb/signoff/cases/full_length`` in Verilator with the rate monitors of ``tb/signoff/tb_signoff.v``. Both cameras send four frames of 1280x800 with 366 clocks of horizontal and 10 lines of vertical blanking, so a frame is 810 x 1646 clocks. At 12.5 ns (camera A) that is 16.666 ms, 60.0 frames per second, and camera B runs at 12.46 ns and drifts against it. Every register keeps its reset value, which suits full-size frames. The model fills 384 slots per camera from this scene.

``full_length.sh tb/signoff/cases/worst_rate --worst-case`` runs the same scene with ``TRACK`` set to ``0x0020_0008`` on both cameras, which makes ``STOP_EPS`` 0, so every point runs all eight passes on every level. The judge ``flow/signoff/rates.py`` and its conditions are described under rate runs in ``testplan.rst``.

Self-test
---------

``selftest.sh`` places ``tb/signoff/host_probe.v`` (the QSPI slave, register block, clock generator, reset control, clock monitors, a pulse synchronizer, a two-flop synchronizer, an asynchronous FIFO and a held bus, on the design's own pins) on four seeds. The clean probe must pass both checks, and each planted fault must fail them:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Check
   * - ``qspi_sclk`` constrained to 400 MHz, a real failing run
     - timing summary
   * - a hold violation in the committed seed's log
     - timing summary
   * - routing of seeds 2 to 4 cut from their logs
     - timing summary
   * - a missing report and a misspelled result line
     - timing summary
   * - a settings bit read across clocks without a synchronizer
     - crossing check
   * - one synchronizer replaced by a wire
     - crossing check
   * - a settings bit read on the sensor side through a net named after the held bus (``tag_bus_mixed``)
     - crossing check
   * - one synchronizer input routed at 12 ns
     - crossing check
   * - a garbled SDF line
     - crossing check
   * - a crossing list without synchronizers
     - crossing check

Not checked
-----------

* Hold at a fast corner, clock skew and on-chip variation, because nextpnr 0.11 models none of them for ECP5.
* The timing of the device pins. nextpnr does no I/O timing, and ``budgets.rst`` carries the budgets with their assumed figures.
* The crossing inside a dual-clock block RAM, which has no routed path.
* Which register of the buffer manager feeds which reader, where synthesis removed the register names. The line for those registers accepts any of them into the forwarder, the record buffer and the channel tag registers of the same channel with the bus bound, so a descriptor field read without waiting for its toggle would pass. The instance path of such a cell comes from the name that synthesis gave it after a neighbouring net, which can name a neighbouring unit (a buffer manager register is called ``channel_a.forwarder.next_d...``), so that line trusts the channel and the file only.
* Metastability rates. The bounds keep a synchronizer's input path short, but the resolution time of the ECP5 flop is not published, so no MTBF is computed.
* A clock return at its worst phase, a reset during an outage and a frame error on the netlist. The netlist runs of ``make release`` cover a system reset in mid-batch, a reset of the QSPI front end alone in mid-traffic, and a clock loss that aborts a running batch, with its return, the resumed header and the seeds after it. They stop camera A's clock only, so a merge that made channel A follow channel B's clock-loss reset would pass them. A loss of camera B (``clock_return``) and a late clock start (``clock_late_start``) passed once on the release 1.1 netlist outside ``make release`` (``runs/signoff-netlist.md``), and are not repeated by it, because each takes 40 to 90 minutes.
* Unknown values under Verilator, which has two states. The four-state check runs under Icarus only.
* A block RAM read on the same edge as a write to the same address through the other port. The device leaves the word undefined, while ``dp16kd.v`` returns the old one, so the netlist run would not expose a design that depends on it.
* Continuous assignments and port connections, which line coverage does not count. Toggle coverage is not measured.
