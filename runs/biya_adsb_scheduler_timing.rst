Scheduler timing at the same cycle behaviour
============================================

The scheduler's parity repair tries each candidate bit, or pair of bits, in two cycles. In the first it selects the candidate's listed position and forms the syndrome that flipping that bit would leave, and in the second it forms the key (the remainder that the candidate leaves), compares the key with the 32 entries of the confirmed address table and decides. The decision loads the search state, the found positions through their clock gates, and, while the table takes a confirmed address, the table's entries through one clock gate each. The register block's five event counters stop at their maximum through a clock gate too. This record moves logic between registers so that the scheduler's paths into those clock gates start at registers close to them. No cycle is added, and the search's cycle timing, the pass timing and the model are unchanged.

Cause
-----

On the sixteenth run's global route (runs/biya_adsb_route16.rst), a fresh reading of global route's parasitics put the scheduler's clock-gate enables at the worst setup endpoints:

.. code-block:: text

   u_sched/u_addresses.g_entry[1].u_gate_entry.u_cell/GATE   -0.49 (VIOLATED)
   u_sched/u_addresses.g_entry[19].u_gate_entry.u_cell/GATE  -0.34 (VIOLATED)
   u_sched/u_repair.u_gate_first.u_cell/GATE                 -0.26 (VIOLATED)
   u_regs/u_count_vector_drops.u_gate.u_cell/GATE            -0.21 (VIOLATED)
   u_sched/u_repair.flips[0]$_DFFE_PN0P_/D                   -0.17 (VIOLATED)

with 28 endpoints of the scheduler and the register block at zero or below. The worst path starts at the search's ``phase[0]``. The phase decode that selects the key's terms and the slot index drives fanout trees of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells across the scheduler's region, which took 2.96 ns before the key's first bit, and the compare, the table's priority logic and the enable took 4.35 ns more. The clock gate's own clock pin is reached 0.84 ns before the phase register's, since the gated branch lies behind it. The first cycle of a candidate (``phase[0]`` to ``base[16]``) was met by 0.08 ns only, with 3.9 ns of it in the same decode and fanout trees.

The event counter's enable ``pulse && (count != 32'hFFFFFFFF)`` was mapped onto the incrementer's carry chain, 14 levels of ``nand4`` and ``nor3`` gates from ``count[0]``, launched behind the counter's own clock gate and captured at the gate's clock pin ahead of it.

Fix
---

- The search registers the two phase decodes that the key uses (``lookup_now``, ``pair_now``). A candidate is decided in the second of its two cycles, and the phase does not change between them, so the flags equal the decodes in every deciding cycle.
- The search registers the slot index (``pick``) with the search state, as the inner index in a pair and the outer index otherwise, instead of decoding it from the phase in the first cycle.
- The first cycle forms the whole syndrome from the listed position, table value, shift and fold, and registers it (``syndrome``, in place of ``base`` and ``base_shift``). The second cycle starts the key at that register.
- Each event counter keeps its maximum in a register of its own (``full``), loaded on the counter's gated clock as ``count == 32'hFFFFFFFE``, and the gate's enable is ``pulse && !full``.

Results
-------

The figures are setup slack without wires at the slow corner, from OpenSTA on the flow's synthesized netlist with ``clk`` at 8.695 ns, 0.261 ns of setup uncertainty and ideal clocks. Before is the RTL of commit f4ce39e (the sixteenth run's netlist), the middle column commit c669011 (flags and counters, the seventeenth run's netlist) and after commit e93e11d.

==========================================  ==========  ==========  ==========
Endpoints (worst slack without wires, ns)   Before      c669011     After
==========================================  ==========  ==========  ==========
Address table clock-gate enables            +3.749      +3.852      +4.288
Search clock-gate enables                   +3.984      +4.174      +5.095
Search registers                            +3.692      +3.893      +4.442
Event counter clock-gate enables            +4.184      +7.414      +7.414
Event counter registers                     +4.211      +6.158      +6.158
==========================================  ==========  ==========  ==========

Without wires the old paths already met the project's rule of 3 ns for new logic. What the change removes is the logic that wires and fanout trees stretch once placed: after it, the worst path into the table's enables starts at ``pair_now`` and the worst into the search registers at ``pick[2]``. The placed figures come from the seventeenth and eighteenth runs' global routes below.

Verification
------------

The top bench passes on both commits with the same pass length (2,023 cycles) and cancellation figures. Sign-off's coverage and mutants checks pass at the top on commit c669011 and again on commit ca5853b, which holds e93e11d (99.3% of lines, 98.2% of branches, 27 of 30 mutants and 19 of 20 in control logic, with the same four survivors as before the change). ``make equiv`` proves both units equal to their RTL before the change at their outputs (formal/README.rst), the repair search in 269 s on commit e93e11d and the event counter in 5 s.
