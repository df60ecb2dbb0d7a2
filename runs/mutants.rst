Mutant survivors of the first whole sign-off
============================================

The first whole sign-off passed both mutant bars, with 29 of 30 mutants caught over all modules
and 18 of 20 in control logic. Three mutants survived. One of them changes the error flag that
you read through STATUS and is now caught by the errors run. The other two change no output under
any input, and each is shown so by a proof outside the repository.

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

Booth sign on steps without a symbol (19)
-----------------------------------------

On load and drain steps the Booth digits ``p3_one`` and ``p3_two`` stay zero, so every partial
product has zero magnitude. The mutant can still set a row's negative flag. Such a row is all ones
from bit 2i up, and its correction one sits at bit 2i of the next row, so the pair adds to zero
modulo 2^32. The flag of the top row is always zero, because its digit reads the two zero bits
above the state. The compressor and the final add keep every sum modulo 2^32, and on these steps
the offset carries the whole state, so P6 receives the same state. The sum and carry registers of
P5 do differ, but nothing else reads them, and the latent does not depend on the flags.

The P3 to P6 datapath was copied line by line out of the lane into two modules, one with the
mutant, and the two were compared with a SAT proof of the miter. With ``p3_decode`` at 0 the proof
ends with ``SAT proof finished - no model found: SUCCESS!`` in under a second. With ``p3_decode`` at 1
the two modules are identical term by term. The proof over both values at once did not finish in
15 minutes. Note that this covers the copied datapath, not the lane module as a whole.

Midpoint load without a table write (108)
-----------------------------------------

``table_write`` and ``midpoint_load`` are set at the same edge from the same ``commit_now``, and the
midpoint flag also needs the half 1 address bit. Both are cleared by the same reset, so after the
first clock edge ``midpoint_load`` is never high without ``table_write``, and the term that the
mutant removes can never be 0 while the rest of the enable is 1. A k-induction proof on the
configuration registers, with the enable of every midpoint entry written once as in the lane and
once as in the mutant, passes (``successful proof by k-induction``, ``DONE (PASS, rc=0)``). The same
property checked from an arbitrary state before the first edge fails at once, as expected.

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

The sign-off's own proofs of 19 and 108 run on the whole design and end undecided, so both stay
listed as survivors. Neither proof above was run on the whole lane, and the proof of 19 is on a
copy of its datapath. Only the default draw was rerun. The sweep of 98 was run in Verilator and in
the simulator on the real RTL, and with the mutant in Verilator only.
