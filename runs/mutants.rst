Mutant survivors of the first whole sign-off
============================================

The first whole sign-off passed both mutant bars, with 29 of 30 mutants caught over all modules
and 18 of 20 in control logic. Three mutants survived. One of them changes the error flag that
you read through STATUS and is now caught by the errors run. The other two change no output under
any input, and ``make mutant-proofs`` proves each of them equal to the real lane at its outputs.

=======  ========  =================================================================  ====================
Mutant   Draw      Change                                                             Outcome
=======  ========  =================================================================  ====================
19       all       ``p3_decode`` stuck at 1 in the Booth sign of lane 6               cannot be caught
98       control   ``drain_p1`` cleared instead of held while the lanes stall         caught (errors run)
108      control   ``table_write`` stuck at 1 in the midpoint gate enable of lane 3   cannot be caught
=======  ========  =================================================================  ====================

Final state check under a stall (98)
------------------------------------

Each drain step reaches P1 with one state slot of every lane, and frame control compares those
states with 2^16 while ``drain_p1`` is high. When the lanes stall, the slot stays at P1 and the
check fails again on every edge, so a ``CLEAR_ERROR`` that reaches the core during the stall loses
against it and ``FRAME_ERROR`` stays set. The mutant drops ``drain_p1`` after the first stalled
edge. The error is still set once, but the same clear then removes it. The bench never cleared an
error during a drain stall, so the mutant survived.

The errors run now ends with a sweep of ten frames of 20 symbols. Each frame breaks a single slot
by flipping a low bit of lane 0's initial state, and the bench model confirms that only that slot
ends away from 2^16. The latent sink holds ``latent_ready`` low once three beats are left, which
stalls the lanes in the drain. During the hold the bench reads STATUS, writes 0x0002 to CONTROL and
then releases the hold. Slots checked before the stall show the error during the hold and lose it
to the clear, and slots checked after the stall show it only afterwards. Exactly one slot, the one
held at the check, must show the error during the hold and keep it after the clear. The sweep does
not rely on knowing which slot is held, and it fails when the stall misses the drain.

The real RTL keeps slot 3 (the fourth drain step of a 20-symbol frame)::

    drain stall, slot 2 broken (bit 0): error seen in the stall 1, after the clear 0
    drain stall, slot 3 broken (bit 1): error seen in the stall 1, after the clear 1
    drain stall, slot 4 broken (bit 0): error seen in the stall 0, after the clear 1

With the mutant applied to a copy of the RTL, the errors run fails::

    drain stall, slot 3 broken (bit 1): error seen in the stall 1, after the clear 0
    ERROR at 72.4073 us, clk cycle 104991, ring cycle 3620: drain stall: 0 slots kept their error through the clear, expected exactly 1
    BENCH FAIL: 1 errors in test errors

The errors run grew from 58 to 73 us of simulated time. All eleven runs pass on the real RTL in
Verilator (25.1 s of wall time, summed over the runs) and in the simulator's four-state mode (exit 0,
no failed assertion).

Proofs of 19 and 108
--------------------

Both proofs run on the real lane. Each takes a copy of ``rtl/lane.sv`` from the working tree, applies
the mutation as a text substitution that must match exactly once, and renames the copy's module to
``lane_mutant``. A miter module holds the real ``lane`` and the mutant side by side on the same
inputs. Yosys (0.69, with read_slang) reads the design's RTL files at run time, so the next run
proves whatever ``rtl/`` then holds, and sby proves the miter by k-induction with yices. Besides the
outputs of the two lanes, the miter asserts a few relations between their registers, listed with
each mutant below. The induction proves these as well, and they let it close in one step.

You run the two proofs with ``make mutant-proofs``, and the sanity runs described below with
``make mutant-proofs-sanity``. Both targets come from ``tests/mutant_proofs/proofs.mk``, which the
Makefile includes, and neither is part of CI. Results go to ``build/mutant_proofs`` unless you set
``MUTANT_PROOF_DIR``. A proof passes only when sby reports a successful proof by k-induction. A proof
that runs into its budget of 540 s, or ends in any other way, is reported as undecided, and the
target fails. A short budget shows this::

    $ python3 tests/mutant_proofs/run_proof.py --budget 30 booth_sign
    mutant-proof booth_sign: UNDECIDED (sby status TIMEOUT), 32 s

That call exits with 1.

The kit's clock gate cell is modelled by its function, a latch that is open while the clock is low
and takes ENA or SE, followed by an AND with the clock. Yosys's ``formalff -declockgate`` then turns
every register behind a gate into a register on ``clk`` with that clock enable. The script stops if
a latch is left or if any register runs on another clock. This assumes a synchronous design, in
which every enable settles before the edge that it gates.

The CDF macros of the two lanes are black boxes that share one read word, which can take any value
in every cycle. Their inputs (clock, select, write enable, address and write data) are asserted
equal in every compared cycle. Two identical macros in the same state that see the same inputs
behave alike, so the shared word stands for any behaviour of the real macro, including the unknown
word after a write. The runs include the write gate on ``scan_en`` in ``cdf_ram``.

The two lanes, macro contents included, are assumed to be in the same state in one alignment cycle,
and nothing else is assumed about that state. From then on, each register that must stay equal is
merged with its twin, and the two next states are asserted equal instead. This is sound by
induction over the cycles, because two equal registers whose next states agree are equal again in
the next cycle. The merged netlist therefore reaches every state pair that the two full copies
reach, and the solver does not have to prove two identical lanes equal gate by gate. Both proofs
were also run without the merge, with each register pair asserted equal
(``MUTANT_PROOF_FLAGS=--no-merge``), and passed in 422 s and 79 s.

Booth sign on steps without a symbol (19)
-----------------------------------------

On load and drain steps the Booth digits ``p3_one`` and ``p3_two`` stay zero, so every partial
product has zero magnitude. The mutant can still set a row's negative flag. Such a row is all ones
from bit 2i up, and its correction one sits at bit 2i of the next row, so the pair adds to zero
modulo 2^32. The flag of the top row is always zero, because its digit reads the two zero bits
above the state. The compressor and the final add keep every sum modulo 2^32, and on these steps
the offset carries the whole state, so P6 receives the same state. The sum and carry registers of
P5 do differ, but nothing else reads them, and the latent does not depend on the flags.

The miter starts both lanes in the same arbitrary state in the first cycle and compares them from
that cycle on, with every input free, reset included. Three register pairs may differ
(``p4_negative``, ``p5_sum`` and ``p5_carry``), and the other 72 are held equal. Two assertions
relate the three pairs instead.

=====================  =====================================================================
Assertion              Holds when
=====================  =====================================================================
``p4_rows_related``    the negative flags agree, or both Booth digits are zero and flag 8 agrees
``p5_total_equal``     sum plus carry agrees modulo 2^32
=====================  =====================================================================

``p5_total_equal`` also lists the case in which sum and carry agree bit by bit. The total implies
that case, but without it the induction step did not finish in 15 minutes, with or without the
merge. The proof covers the whole lane, with all 75 registers and the CDF macro, and it replaces
the earlier proof on a copy of the datapath.

Midpoint load without a table write (108)
-----------------------------------------

``table_write`` and ``midpoint_load`` are set at the same edge from the same ``commit_now``, and the
midpoint flag also needs the half 1 address bit. Both are cleared by the same reset, so after the
first clock edge ``midpoint_load`` is never high without ``table_write``, and the term that the
mutant removes can never be 0 while the rest of the enable is 1.

The miter places the real ``config_regs``, with its synchroniser, in front of the two lanes. It
drives ``table_write``, ``table_address``, ``table_data`` and ``midpoint_load`` of both lanes, the
lanes' ``rst`` is its reset, and every other input of the three modules is free. Reset is assumed in
the first cycle only. Before that first edge the configuration registers can hold any value, so the
mutant can load a midpoint entry at that edge where the real lane does not, and both entries then
hold a word that no table wrote. The miter therefore aligns the two lanes after the reset edge and
compares them from the second cycle on. All 75 register pairs are held equal. Besides the outputs,
the miter asserts ``midpoint_with_write`` (``midpoint_load`` is never high without ``table_write``)
and ``gate_enable_equal`` (the gate enable of each of the 32 entries agrees between the lanes). The
proof holds for lane 3 and for every other lane, because all eight are the same module and the miter
leaves their own inputs free. It replaces the earlier proof on the configuration registers alone.

Proof runs
----------

The last run of both targets took 2 min 32 s of wall time, with at most two solver processes at a
time. The base case covers two cycles for 19 and four for 108. A base case of three cycles for 19
did not finish within the budget. The sign-off's note below names line 338 for 19, and the runner
finds the term by its text, which now stands on line 339.

==============  ======  =====================================================  ==================  ======
Run             Mutant  Mutation, at its line of ``rtl/lane.sv``               Result              Time
==============  ======  =====================================================  ==================  ======
booth_sign      19      ``p3_decode`` to 1 in ``p3_decode & triple[2]`` (339)  PASS, k-induction   135 s
midpoint_gate   108     ``table_write`` to 1 in the gate enable (182)          PASS, k-induction   11 s
booth_sign      sanity  ``p3_decode`` to 0 in the same term (339)              FAIL at step 1      2 s
midpoint_gate   sanity  ``midpoint_load`` to 1 in the gate enable (182)        FAIL at step 3      3 s
==============  ======  =====================================================  ==================  ======

The proofs end with::

    mutant-proof booth_sign: 75 register pairs aligned, 72 held equal by merging, 3 left to the relations (p4_negative p5_carry p5_sum)
    mutant-proof booth_sign: 1 macro pair(s) share a free read port, inputs compared
    mutant-proof booth_sign: PASS, proven by k-induction, 135 s
    mutant-proof midpoint_gate: 75 register pairs aligned, 75 held equal by merging, 0 left to the relations (none)
    mutant-proof midpoint_gate: PASS, proven by k-induction, 11 s

The first sanity mutant clears the Booth sign of every symbol step, and the second loads a midpoint
entry on every half 0 commit. Each run ends in a counterexample of the base case at the first assertion that the
difference reaches, a few cycles before it could reach an output::

    mutant-proof booth_sign sanity: failed assertion booth_sign_miter.p4_rows_related at tests/mutant_proofs/booth_sign_miter.sv:76.7-78.90 step 1
    mutant-proof booth_sign sanity: FAIL, counterexample at step 1, 2 s
    mutant-proof midpoint_gate sanity: failed assertion midpoint_gate_miter.\g_entry[9].gate_enable_equal at tests/mutant_proofs/midpoint_gate_miter.sv:105.9-105.112 step 3
    mutant-proof midpoint_gate sanity: FAIL, counterexample at step 3, 3 s

Sign-off before and after
-------------------------

=============================  =================  =================
Item                           First whole run    Bench and mutants
=============================  =================  =================
Mutants caught, all            29 of 30           29 of 30
Mutants caught, control        18 of 20           19 of 20
Survivors                      19, 98, 108        19, 108
Mutant 98                      survived           caught, errors
Bench items                    15 of 15           15 of 15
RTL simulation (signoff)       20.9 s             16.5 s
=============================  =================  =================

The second column comes from ``signoff run --only bench,mutants`` on the same draw::

    PASS  bench        15 of 15 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 332 s
            note: survivors were not tried for differences that no output uses: the design is too large
            note: survivor 19 (all): rtl/lane.sv:338: g_lane[6].u_lane.p3_decode stuck at 1 in 'p3_decode & triple[2]', in the logic of g_lane[6].u_lane.p3_negative
            note: survivor 108 (control): rtl/lane.sv:182: u_config_regs.table_write stuck at 1 in 'table_write & midpoint_load', in the logic of g_lane[3].u_lane.g_midpoint[20].u_gate.enable

The RTL simulation figure varies with machine load, and the new sweep adds about half a second to
the errors run.

Open points
-----------

The sign-off's own proofs of 19 and 108 run on the whole design and end undecided, so its report
still lists both as survivors. The proofs above cover the lane RTL, with the kit's clock gate
replaced by a model of its function and the CDF macro by a black box. That the two sanity mutants
change the outputs rests on the argument above, because their runs stop at an inner assertion and
no trace was run on to an output. Only the default draw was rerun. The sweep of 98 was run in
Verilator and in the simulator on the real RTL, and with the mutant in Verilator only.
