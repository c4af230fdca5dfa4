Timing exceptions and the endpoints they cover
==============================================

Both levels are timed in three modes (func, capture and shift), each by its own SDC in constraints/. Every case analysis, false path and maximum delay there carries a written reason. This record counts the endpoints that each of them covers on the routed databases that sign-off read: the top's ninth run without an ECO (runs/biya_adsb_route9.rst, sign-off folder ``run9/signoff/biya_adsb-func``) and the partition's run F (runs/beam_quad_route_f.rst, ``beam_quad-func`` for func and ``beam_quad-shift`` for capture and shift, the same layout). The partition's SDCs are unchanged since commit e2dd333 and the top's since 4f31723, the ninth run's flow, so the files at this commit are the ones sign-off read. The figures come from ``scripts/exception_endpoints.sh`` at commit ddf4b81, at the slow corner.

Running the count
-----------------

You run ``scripts/exception_endpoints.sh``. It starts ``scripts/exception_endpoints.tcl`` in one OpenROAD session for each level and mode, one session at a time on 4 threads. Each session reads the run's ``layout/final.odb``, the slow Liberty views (the cells, the run's copies of the SRAM views and, at the top, the partition's ``beam_quad_slow.lib`` from the ninth run's views), ``parasitics/slow_1p08V_125C.spef`` and the mode's SDC, sourced from the repository's root. Clocks are propagated as in sign-off. A partition session takes about 8 s and a top session about 35 s and 0.9 GB. The results go to ``build/exceptions/LEVEL/MODE.tsv``, one line an exception, and ``MODE.tsv.paths``, one line for each endpoint and startpoint. The variables ``EXCEPTION_TOP_RUN``, ``EXCEPTION_TOP_VIEWS``, ``EXCEPTION_PARTITION_FUNC_RUN`` and ``EXCEPTION_PARTITION_SHIFT_RUN`` point it at other runs.

The script reads the SDC a command at a time and evaluates each exception's arguments just before the command runs, so every exception keeps its file and line. It fails with a ``FAIL`` line and a non-zero exit when an exception can't be parsed (an unknown option, an empty object list, an exception inside a loop or procedure, or a command it does not count, such as ``set_clock_groups`` or ``set_disable_timing``) or when it matches no endpoint. The bad case ``tests/cases/exception_unmatched.sdc`` holds a false path from ``smp_valid`` to ``scan_out[0]`` on the partition, and the script fails on it as it must::

   Exception endpoints: func FAIL, exception_unmatched.sdc:16: set_false_path matches no endpoint
   Exception endpoints: func FAIL, 1 of 2 exceptions unparsed or unmatched
   Exception endpoints: bad case failed as it must

How an endpoint is counted
--------------------------

For a path exception, the endpoints are those of the paths that match its own ``-from``, ``-through`` and ``-to``, found with ``find_timing_paths`` including unconstrained paths, one path an endpoint, for the checks the exception sets: setup for ``set_max_delay``, hold for a ``-hold`` false path, both for a false path without either option. An endpoint is counted once for each exception, whichever edge or check reaches it. The timer drops a false path's arrivals even from an unconstrained search, so each false path is lifted with ``unset_path_exceptions`` for its own search, and every path exception is then set again in the SDC's order.

For a case analysis, the endpoints are those in the port's fan-out traced through every arc, constant or not (``get_fanout -endpoints_only -trace_arcs all``). These are the pins that the constant decides for, clock pins included. They are not part of the sums compared with sign-off below.

Each endpoint is sorted by its pin:

.. list-table::
   :header-rows: 1

   * - Kind
     - Pins
   * - data
     - ``D`` of a flop
   * - gate
     - ``GATE`` of a clock gate
   * - async
     - ``RESET_B`` of a flop or latch, ``rst_n`` and ``test_mode`` of a partition
   * - scan
     - ``SCD`` and ``SCE`` of a flop or clock gate, a lockup latch, ``scan_*`` of a partition
   * - clock
     - ``CLK``, the SRAMs' ``A_CLK``, a partition's ``clk``
   * - port
     - an output port
   * - cut
     - a pin of a combinational cell where the search ends, such as a mux input that a constant deselects
   * - diode
     - the input of an antenna diode, which has no output

An endpoint counts as reached from a register when one of its paths starts at a register. For exceptions of at most 1,000 endpoints, up to 100 paths an endpoint are read for this. A functional endpoint is one of kind data, gate, async or macro that is reached from a register.

Top level, func
---------------

.. list-table::
   :header-rows: 1

   * - Line
     - Command
     - Written reason
     - Endpoints
     - Kinds
   * - 17
     - ``set_case_analysis 0 test_mode``
     - The clock muxes select clk and hclk, and the reset bypasses are off.
     - 24,382
     - 11,946 clock, 11,848 async, 342 cut, 167 scan, 72 data (AHB slave), 7 diode
   * - 19
     - ``set_case_analysis 0 scan_en``
     - Scan shifting is off, so the scan data inputs of every flop are deselected.
     - 12,122
     - 12,111 scan, 11 diode
   * - 58
     - ``set_max_delay 8.695 -ignore_clock_latency -from scan_in[*]``
     - The tester drives scan_in and strobes scan_out only in the test modes, and holds scan_in steady in functional operation. Both are bounded to one main clock period like the asynchronous inputs.
     - 34
     - 32 scan (the partitions' ``scan_in`` pins), 2 diode
   * - 60
     - ``set_false_path -hold -from scan_in[*]``
     - A steady input has no hold relation to the main clock.
     - 34
     - as line 58
   * - 62
     - ``set_max_delay 8.695 -ignore_clock_latency -to scan_out[*]``
     - The tester does not strobe scan_out in functional operation.
     - 32
     - 32 port, from the top segments' last flops
   * - 64
     - ``set_false_path -hold -to scan_out[*]``
     - Nor does it hold a value of scan_out for a hold check.
     - 32
     - as line 62
   * - 70
     - ``set_max_delay 8.695 -ignore_clock_latency -from clk -to hclk``
     - The two clocks are asynchronous and every crossing passes a synchronizer or the request and acknowledge handshake, so its delay is bounded by one main clock period, counted without the trees' latencies.
     - 86
     - 37 data (functional), 49 scan
   * - 72
     - ``set_max_delay 8.695 -ignore_clock_latency -from hclk -to clk``
     - The same bound holds from hclk to clk.
     - 99
     - 48 data and 2 async (functional), 49 scan
   * - 74
     - ``set_false_path -hold -from clk -to hclk``
     - Asynchronous clocks have no hold relation.
     - 86
     - as line 70
   * - 76
     - ``set_false_path -hold -from hclk -to clk``
     - Asynchronous clocks have no hold relation.
     - 99
     - as line 72
   * - 81
     - ``set_max_delay 8.695 -ignore_clock_latency -from rst_n``
     - rst_n is asserted asynchronously and released through the synchronizers of the top and of each partition, so it is bounded to one clock period.
     - 13
     - 10 async (``u_rst_main``, ``u_rst_hclk_main``, ``u_rst_xing`` and the four partitions' ``rst_n``), 2 cut (bypass inputs), 1 diode
   * - 83
     - ``set_false_path -hold -from rst_n``
     - The asynchronous reset has no hold relation to either clock.
     - 13
     - as line 81

Top level, capture
------------------

``$functional_inputs`` holds every input named ``smp*``, ``msg_ready`` or ``ahb_*``, and ``$functional_outputs`` the message and AHB outputs. The reason of lines 35 to 41 stands above the two lists.

.. list-table::
   :header-rows: 1

   * - Line
     - Command
     - Written reason
     - Endpoints
     - Kinds
   * - 17
     - ``set_case_analysis 1 test_mode``
     - The clock muxes select the test clocks, hclk registers included, and the reset bypasses are on.
     - 24,382
     - as func line 17
   * - 35
     - ``set_max_delay 8.695 -ignore_clock_latency -from $functional_inputs``
     - The tester holds the functional inputs steady in the test modes and does not strobe the functional outputs, so their paths are bounded to one main clock period like the asynchronous inputs.
     - 624
     - 344 data, 3 gate, 131 async (all from ``ahb_hresetn``), 146 diode
   * - 37
     - ``set_false_path -hold -from $functional_inputs``
     - A steady input has no hold relation to the test clocks.
     - 624
     - as line 35
   * - 39
     - ``set_max_delay 8.695 -ignore_clock_latency -to $functional_outputs``
     - The functional outputs are not strobed in this mode.
     - 99
     - 99 port
   * - 41
     - ``set_false_path -hold -to $functional_outputs``
     - Nor are they held for a hold check.
     - 99
     - 99 port
   * - 62
     - ``set_max_delay 8.695 -ignore_clock_latency -from rst_n``
     - rst_n reaches every flop's reset through the bypasses and is asynchronous to the test clocks, so it is bounded to one main clock period.
     - 12,097
     - 11,852 async, 167 scan (clock-gate ``SCE``), 71 data (AHB slave), 7 diode
   * - 64
     - ``set_false_path -hold -from rst_n``
     - The asynchronous reset has no hold relation to the test clocks.
     - 12,097
     - as line 62

Top level, shift
----------------

.. list-table::
   :header-rows: 1

   * - Line
     - Command
     - Written reason
     - Endpoints
     - Kinds
   * - 20
     - ``set_case_analysis 1 test_mode``
     - The clock muxes select the test clocks, hclk registers included, and the reset bypasses are on.
     - 24,382
     - as func line 17
   * - 22
     - ``set_case_analysis 1 scan_en``
     - Every flop takes its scan input while the chains shift.
     - 12,122
     - 12,111 scan, 11 diode
   * - 40
     - ``set_max_delay 8.695 -ignore_clock_latency -from $functional_inputs``
     - as capture line 35
     - 624
     - as capture line 35
   * - 42
     - ``set_false_path -hold -from $functional_inputs``
     - A steady input has no hold relation to the test clocks.
     - 624
     - as capture line 35
   * - 44
     - ``set_max_delay 8.695 -ignore_clock_latency -to $functional_outputs``
     - The functional outputs are not strobed in this mode.
     - 99
     - 99 port
   * - 46
     - ``set_false_path -hold -to $functional_outputs``
     - Nor are they held for a hold check.
     - 99
     - 99 port
   * - 64
     - ``set_max_delay 8.695 -ignore_clock_latency -from rst_n``
     - rst_n reaches every flop's reset through the bypasses and is asynchronous to the test clocks, so it is bounded to one main clock period.
     - 11,930
     - 11,852 async, 71 data (AHB slave), 1 cut, 6 diode
   * - 66
     - ``set_false_path -hold -from rst_n``
     - The asynchronous reset has no hold relation to the test clocks.
     - 11,930
     - as line 64

Partition
---------

.. list-table::
   :header-rows: 1

   * - Mode and line
     - Command
     - Written reason
     - Endpoints
     - Kinds
   * - func 13
     - ``set_case_analysis 0 test_mode``
     - The top holds the reset bypass and the scan enable off in functional operation.
     - 3,467
     - 3,462 async, 5 diode
   * - func 15
     - ``set_case_analysis 0 scan_en``
     - Scan shifting is off, so the scan data inputs of every flop are deselected.
     - 3,492
     - 3,489 scan, 3 diode
   * - func 58
     - ``set_max_delay $period -ignore_clock_latency -from rst_n``
     - rst_n is asserted asynchronously and released through the partition's own synchronizer, so it is bounded to one clock period and has no hold check.
     - 4
     - 2 async (``u_reset_sync``), 1 cut (bypass input), 1 diode
   * - func 60
     - ``set_false_path -hold -from rst_n``
     - The asynchronous reset has no hold relation to clk.
     - 4
     - as func 58
   * - capture 14, shift 14
     - ``set_case_analysis 1 test_mode``
     - The reset bypass is on in every test mode, so scan controls the flops' resets.
     - 3,467
     - as func 13
   * - shift 16
     - ``set_case_analysis 1 scan_en``
     - Every flop takes its scan input while the chains shift.
     - 3,492
     - as func 15
   * - capture 54, shift 57
     - ``set_max_delay 8.695 -ignore_clock_latency -from rst_n``
     - rst_n reaches every flop's reset through the bypass and is asynchronous to the test clock, so it is bounded to one main clock period and has no hold check.
     - 3,469
     - 3,464 async, 5 diode
   * - capture 56, shift 59
     - ``set_false_path -hold -from rst_n``
     - The asynchronous reset has no hold relation to tclk.
     - 3,469
     - as capture 54

No partition exception covers an endpoint reached from a register, and every one covers what its reason says.

Totals
------

The sums count each exception on its own, so an endpoint under a maximum delay and under its hold false path counts twice. The distinct column counts each endpoint once in its mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Path exceptions
     - Endpoints (sum)
     - Distinct endpoints
     - Case analyses
     - Endpoints they reach
   * - biya_adsb
     - func
     - 10
     - 528
     - 262
     - 2
     - 36,504
   * - biya_adsb
     - capture
     - 6
     - 25,640
     - 12,744
     - 1
     - 24,382
   * - biya_adsb
     - shift
     - 6
     - 25,306
     - 12,577
     - 2
     - 36,504
   * - beam_quad
     - func
     - 2
     - 8
     - 4
     - 2
     - 6,959
   * - beam_quad
     - capture
     - 2
     - 6,938
     - 3,469
     - 1
     - 3,467
   * - beam_quad
     - shift
     - 2
     - 6,938
     - 3,469
     - 2
     - 6,959

The top's path exceptions cover 51,474 endpoints, the same as sign-off's exceptions check on the ninth run (27 exceptions, 51,474 of 123,646 endpoints under exceptions), and the partition's cover 13,884, the same as its run F figure. The 27 exceptions are the 22 path exceptions and the 5 case analyses.

Functional paths under exceptions
---------------------------------

In func, only the four crossing exceptions (lines 70, 72, 74 and 76) cover endpoints of functional register-to-register paths: 37 from ``clk`` into ``hclk`` and 50 from ``hclk`` into ``clk``. The maximum delays keep their setup bound of 8.695 ns, and the two false paths remove their hold checks. Every path into them starts at a source listed among the crossings in signoff/biya_adsb.toml:

.. list-table::
   :header-rows: 1

   * - Startpoints
     - Endpoints
     - Count
   * - ``u_regs/xfer_ack``
     - ``u_ahb/u_sync_ack.stage1``
     - 1
   * - ``u_regs/xfer_error``, ``u_regs/xfer_rdata[*]``
     - ``u_ahb/ahb_hrdata[*]``, ``ahb_hreadyout``, ``ahb_hresp``, ``state[*]``
     - 36
   * - ``u_ahb/xfer_req``
     - ``u_regs/u_sync_req.stage1``
     - 1
   * - ``u_ahb/xfer_addr[*]``, ``xfer_wdata[*]``, ``xfer_write``
     - ``u_regs/access_addr[*]``, ``access_wdata[*]``, ``access_write``
     - 47
   * - ``u_rst_ahb.stage2``
     - ``RESET_B`` of ``u_rst_xing.stage1`` and ``stage2``
     - 2

The response fields reach 36 AHB registers directly rather than through a synchronizer. They are taken only once the synchronized acknowledge is seen, which this count does not prove. Lines 62 and 64 also start at registers (the last flop of each top segment, a functional register), but their paths end at the ``scan_out`` ports. No other func exception covers a path from a register.

Exceptions that cover more than their reason
--------------------------------------------

- Func lines 70 to 76 also cover 98 scan-chain hops between the two clock domains (49 each way, from a flop's ``Q`` into the next flop's ``SCD``). The timer keeps the ``SCD`` checks while ``scan_en`` is held low. They carry no functional data in func and are timed by the test clocks in shift, but the reason names only synchronizers and the handshake.
- Capture line 62 and shift line 64 (``rst_n``) also cover 71 data pins of the AHB slave (``ahb_hrdata[*]``, ``xfer_wdata[*]``, ``state[*]``, ``xfer_req``, ``ahb_hreadyout``, ``ahb_hresp``), and capture line 62 also covers the test enables (``SCE``) of all 167 clock gates. These pins are bounded only by 8.695 ns and have no hold check in the test modes, which holds only while the tester keeps ``rst_n`` steady through each capture. The reason speaks only of the flops' resets. The two paths, capture mode, slow corner::

     rst_n -> input526 -> _23_ -> _29_ -> u_ahb/fanout2494 -> u_ahb/_347_ -> ... -> u_ahb/xfer_req/D
        arrival 3.74 ns, max_delay 8.69 ns, slack 4.59 ns
     rst_n -> input526 -> _23_ -> _24_ -> fanout4623 ... -> _26_ -> ... -> u_regs/u_count_passes.u_gate.u_cell/SCE
        arrival 5.61 ns, max_delay 8.69 ns, slack 2.74 ns

- Capture line 35 and shift line 40 (functional inputs) include ``ahb_hresetn``, which reaches 131 flop resets through the bypasses (``u_regs/xfer_rdata[8]`` among them). The reason speaks of steady functional inputs. That ``ahb_hresetn`` acts as a reset there is stated only in the crossing entry of signoff/biya_adsb.toml.
- The ``test_mode`` case analysis reaches 72 data pins of the AHB slave, besides the clock muxes and reset bypasses that its reason names.

What the count leaves out
-------------------------

- At the top the partitions are their Liberty views, so their pins are the endpoints. Endpoints inside a partition are counted only in the partition's own run, against the partition's SDC.
- Only the slow corner was run. The fast and typical corners have the same graph and constants, but their counts were not checked.
- Endpoints of exceptions with more than 1,000 endpoints are sorted by one path each. All of them here start from a port by their own ``-from``.
- A false path is counted with itself lifted, so its count is what the other exceptions leave. No false path here shares its points with another exception of the same check.
- Diode and cut pins are counted because the timer ends paths there (622 of the top's 51,474 and 24 of the partition's 13,884). They hold no check.
- The kinds come from pin names and from whether the cell is sequential or has an output, and lockup latches from their instance names.
- ``set_multicycle_path`` and ``set_min_delay`` are parsed, but no SDC has one, so that part of the script has not run.
- Whether each crossing is safe is not shown here. The count only shows which paths each exception covers.
