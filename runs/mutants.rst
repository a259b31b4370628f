Mutation check
==============

``signoff run signoff/carnac_rtr.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic, and needs 85% and 70% caught. Each
survivor needs a better test; the design is never changed to remove one.

Bench of e660b50
----------------

On the RTL of ``bae9c50`` with the bench of ``e660b50`` (432 s)::

  FAIL  mutants      1 of 2 items passed, 432 s
        fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent, 1 set aside)

Control logic passed. The survivors over all modules:

- ``vc_alloc.sv:62``, the queued-head rule's tail-at-front term stuck at 1,
  and ``vc_alloc.sv:59``, one of its credit terms inverted;
- ``vc_queue.sv:67`` and ``vc_queue.sv:130``, the head queue of the local
  input's VC 0 (slot increment, queue write);
- ``ecc_decode72.sv:52``, one syndrome bit in word 5's correction at
  ``u_port_n``;
- ``port_counters.sv:34``, clearing counter 1 at ``u_port_e``;
- ``reset_sync.sv:33``, ``rst_n`` inverted in the ``test_mode`` bypass, which
  the bench never drives;
- ``clock_gate.sv:9``, the decode register gate's test enable inverted at
  ``u_port_e``;
- two more in the run's ``mutants.csv``.

Bench extended for the survivors
--------------------------------

The bench was extended without new runs (``tb/carnac_rtr_tb.sv``): the
queued-head rule is now checked from outside (an escape packet must pass a
head queued behind a stuck packet, on every input VC), 250-packet head
streams fill and wrap the local input's head queue, the ECC test flips every
bit position of every word on every mesh port, every counter is read after
its clear, the resets test runs 300 cycles with ``test_mode`` high, a
single-flit stream with no permitted adaptive hop must move at one flit a
cycle over the escape VCs, the table test reads the table while down-phase
escape heads stream, and the open-packet-across-a-link-drop case runs on
each adaptive VC. Each new check was seen failing on a copy of the RTL with
that mutant applied. The sign-off check then passed (711 s)::

  all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
  control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Survivors still standing, each a weakness of the bench or a case no
black-box test can see:

- ``clock_gate.sv:9`` (test enable of ``u_port_e``'s decode gate inverted):
  the gate then opens every cycle, and every load of that register is
  qualified by ``decode_valid`` on the ungated clock, so no functional
  output changes; it differs only in scan shift, which the RTL bench cannot
  drive.
- ``vc_queue.sv:130`` (``write_valid`` stuck at 1 in the local input's head
  queue write): the extra write lands outside the live queue, or rewrites
  the value already there when the queue is full of unallocated heads.
- ``port_input_credit.sv:54`` (the round-robin start of credit returns after
  reset): the interface fixes neither the start nor the order of credits.
- ``vc_queue.sv:233`` and ``vc_queue.sv:124`` (three control mutants on the
  stored permit and escape hop of one slot): tests that killed the same
  change on the whole condition do not reach the one slot that sign-off
  mutates; they need a better test.

Partition, first full sign-off run
----------------------------------

The partition's own draw (``signoff/mesh_port.toml``, commit ``8bba0d3``'s
bench) caught 24 of 30 (80%, at least 85) and 17 of 20 in control logic.
Its survivors: a counter bit stuck at 0 (``port_counters.sv:34``), the
clock of VC 2's side registers inverted (``clock_gate.sv:9``), the bad-header
term of one buffer entry's route and fault bits (``vc_queue.sv:115``, twice),
two bits of the escape VC's request masks (``vc_queue.sv:343`` and ``:196``),
the slot match of the route store (``vc_queue.sv:177``), one entry's escape
phase (``vc_queue.sv:213``), and the decode gate's enable with reset stuck
(``port_input.sv:216``).

Four checks were sharpened from the specification (commit ``7cb15f2``):

- ``latency``: three single-flit packets on consecutive cycles on every
  input VC must each leave at the first one's head latency (back-to-back
  packets on one VC move at one flit a cycle);
- ``ecc``: a header with an uncorrectable word 0 in every buffer entry of
  every VC of every mesh input, each followed by a good packet; the double
  error lies in payload bits, so only the bad header explains the drop;
- ``table_rewrite``: escape heads of both phases from N while 42 table reads
  start at random cycles; every head must leave by its own phase's hop;
- ``counters`` (new, run with ``ecc``): surplus credits and overflowing VC
  numbers, 2^15 + 3 events twice; the counters must read 32,771 and then
  saturate at 0xFFFF, and a write must clear them.

With them (``--only mutants``, 4 jobs): partition 27 of 30 (90%) and 19 of
20 in control logic; top 28 of 30 as before, and 18 of 20 in control logic
(was 16). Still standing:

- ``clock_gate.sv:9`` on VC 2's side registers: they load half a cycle
  early with the same enable and data, and every reader is masked by the
  registered fill or takes the written value directly; the only trace is
  which of four cycles drops a faulted head, which the interface leaves
  open.
- ``vc_queue.sv:343`` and ``:196`` on the escape VC's masks: the top's VC
  allocator reads only the escape hop for that VC, so the bits reach no top
  port. A partition-level bench, or tying these outputs off as
  ``va_req_eligible[2]`` is, would settle them.
- ``port_input.sv:216`` (control draw): the decode register also loads in
  idle cycles, and every reader is qualified by ``decode_valid``.

Partition bench
---------------

The top's bench cannot see the partition's VC allocation ports, and it does
not check in which cycle a faulted head is dropped. We added ``tb/mesh_port_tb.sv``, a bench of ``mesh_port`` on its own, as an
``[[extra_bench]]`` of ``signoff/mesh_port.toml`` with two runs. The bench
plays the top and the neighbour. It sends packets on ``link_in_*`` against
the credits it is given, allocates candidates with ``va_grant`` and grants
the switch at random, and checks in every cycle:

- ``va_req_*`` and ``va_next_*`` of every VC against the two oldest heads not
  yet allocated, valid from edge 3 after the head enters the input port
  register, with the productive outputs (only those permitted on an adaptive
  VC) and the escape hop for the phase;
- ``va_req_eligible`` low, with ``WT_TH`` and ``T_OUT`` at 0xFFFF;
- ``sa_front_valid`` and ``sa_front_tail`` against the buffer contents, and
  ``xbar_rd_*`` of every granted flit, ``esc_down`` on heads;
- credits never above DEPTH, the table acknowledge two edges after a
  request, table read-back, and the counters.

``test=candidates`` runs ten rounds of queued and streaming packets on each
port index 0 to 3. ``test=drops`` parks a head at the front of VC 0, whose
``sa_front_valid`` then falls only in drop cycles, and sends faulted escape
packets nine cycles apart (unused hop, U-turn, hop to a down output,
uncorrectable header, and packets of two to five flits). The interface left
open which of four cycles drops a faulted head, so ``doc/interface.rst`` now
states the rule the RTL has (c7b7ef4): drop cycles come every fourth cycle,
and the first one starts one to four edges after the fault is stored. The
bench checks that window, one flit per drop cycle, and the counters.

Each new check was seen failing on a scratch copy of ``rtl/`` outside the
repository with the mutant applied by hand:

=======================  ==========  ==============================================================
mutant                   run         first failure
=======================  ==========  ==============================================================
``clock_gate.sv:9``      drops       packet entering at edge 120 (fault stored at 123) dropped from
                                     edge 123 (10 errors)
``vc_queue.sv:343``      candidates  VC 2 candidate 0 to (7, 6): mask 10010 escape hop 4, expected
                                     00010 and 4
``vc_queue.sv:196``      candidates  VC 2 candidate 1 to (7, 0): mask 00100 escape hop 4, expected
                                     00110 and 4
``port_input.sv:216``    both        BENCH PASS
=======================  ==========  ==============================================================

The mutants were the CLK pin of VC 2's side gate inverted, bit 4 of VC 2's
``va_req_mask`` stuck at 1, bit 1 of candidate 2's mask stuck at 0 on VC 2,
and the decode gate held open.

A scratch wrapper that spoils one partition output at a time showed the
other checks failing as well (``esc_down``, table acknowledge and read-back,
eligibility, ``scan_out``, link up, counters, credits, drop count, step,
window and spacing, drain and watchdog). Not seen failing: an acknowledge
one edge early, a credit for VC 3 or above, and an unknown test name. Each
run takes under 0.02 s of processor time.

Sign-off run on this branch, with the bench of ``4ba775e``::

  signoff run signoff/mesh_port.toml --only lock,design,bench,mutants --out build/signoff/mutants

  PASS  mutants      2 of 2 items passed, 230 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
          note: survivor 102 (control): rtl/port_input.sv:216: u_input.g_vc[0].u_queue.rst_n stuck at 0 in '!rst_n', in the logic of u_input.u_decode_gate.enable

Its report gives the two items::

  all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The design and bench checks passed, and lock was N/A (no lock file outside
the main checkout). The bench check runs the top's bench alone, so the new
bench is run by the mutants check (each run must pass with no mutant on)
and counted by coverage, which passed with it (``--only coverage``: lines
100%, branches 147 of 148).

============  ===================  ===================
draw          before (27f7fb6)     after (4ba775e)
============  ===================  ===================
all           27 of 30, 90%        30 of 30, 100%
control       19 of 20, 95%        19 of 20, 95%
============  ===================  ===================

``mesh_port_tb`` caught mutants 8 (``test=drops``), 13 and 17
(``test=candidates``). Run alone on the check's build, it catches 20 of the
30 and 11 of the 20. It leaves the output side idle (no ``xbar_tx_*`` or
``sa_out_grant_*`` traffic), never takes the link down and never delays a
route lookup; those are left to the top's bench.

The one survivor, ``port_input.sv:216``, is equivalent. With ``rst_n`` stuck
in the decode gate's enable the gate is always open, so the decode register
(``decode_vc``, ``decode_head``, ``decode_tail``, ``decode_poison``,
``decode_header_bad``, ``decode_data``) also loads in cycles with no flit in
the input port register and no close. ``decode_valid`` has its own ungated
flop, and its next value (``accept`` or ``close_go``) is 1 only in cycles in
which the original register loads too, so whenever ``decode_valid`` is high
both hold the same contents. While it is low, every reader is qualified by
it:

- ``claim`` and ``write_valid`` AND it with ``decode_vc``;
- each VC takes ``write_head``, ``write_tail``, ``write_poison``,
  ``write_fault``, the destination and the phase only under ``write_valid``
  (side bits and head queue), and the switch request reads ``write_tail``
  only with the VC empty (``stay_tail``) or holding one flit (``move_tail``),
  where its valid term needs ``write_valid``;
- the table lookup takes the header only under ``use_arrival``, which needs
  ``decode_valid``.

What is left are the write address and data pins of the eight buffer SRAMs,
whose write enable is ``decode_valid``, so nothing is written. No partition
output can differ in any cycle, valid or not. The check does not prove it
because its analysis counts the pins of ``fakeregfile_64x64`` as outputs
(the macro does not have the pin names of a kit RAM).

Top with the refused step
-------------------------

With the refused step in the switch allocator (``runs/switch_pointers.rst``)
the top's bench passes every run, so the top's coverage and mutants run on
the full bench again (the regression variant without
``test=all_to_all_histories`` is gone). ``signoff run
signoff/carnac_rtr.toml --only lock,design,bench,coverage,mutants`` passed:
90% of all mutants (27 of 30, one set aside) and 85% of the control ones
(17 of 20). The draw follows the netlist, so it differs from the earlier
draws. Its survivors:

- 10 (all), ``switch_alloc.sv:105``: ``|grant_request[o]`` stuck at 0 in
  ``refused_now``, which turns the step off and leaves the frozen rule. The
  frozen rule locked the bench's traffic after one history in about 540
  (history 101 of ``test=all_to_all_histories``), and under the mutation
  check's random reset the mutant's run did not lock. Not killed.
- 100 (control), ``switch_alloc.sv:138``: ``&refusal_run`` stuck at 0 in
  output 4's step, which drops the run term. The model shows this rule
  locking states (``make -C model pointer-step-bad``) with four requests an
  input, but the bench's inputs request at most three outputs (three VCs)
  and its traffic did not reach such a state. Not killed.
- 14, 22, 90 and 96 are the survivors listed above (``clock_gate.sv:9``,
  ``vc_queue.sv:130``, ``port_input_credit.sv:54``, ``vc_queue.sv:233``).

A test that kills 10 and 100 needs the allocator driven into a locked
pointer state, which the top's traffic reaches too seldom. A bench test was
drafted for it (not landed). A copy of the pointer model taking any fixed
request pattern that the VCs allow (at most three requests an input) found
870 patterns that can give five grants a cycle; without the step 652 of
them lock from some reachable pointer state, and the present rule left
every such lock at all 255 LFSR phases. No pattern keeps mutant 100 locked
at every phase: the best (N to E, S, W; E to S, W, L; S to N, E, L; W to N,
E, L; L to N, S, W) keeps it locked in 67 of 510 phase and start cases,
while the present rule leaves within 326 cycles. The draft sets the ten
pointers by single-flit packets on one permutation, then holds one long
packet on each of an input's three VCs to the pattern's outputs, and needs
4.95 flits a cycle over 200 cycles in each of 16 trials:

=================================  ==================  =================  ==================
draft (``+verilator+seed+1``,      present RTL         mutant 10 (by      mutant 100 (by
RTL, not netlist)                                      hand)              hand)
=================================  ==================  =================  ==================
streams start into empty buffers   5.000 in 16 of 16   5.000 in 16 of 16  not run
outputs held until the buffers     4.500 in trial 8,   3.75 in 10 of 14   3.885 in trials 3
fill, then released                5.000 in the rest   trials             and 13
=================================  ==================  =================  ==================

The model finds no state of that pattern that settles at 4.5 (only 3.75 or
5.0), so in that trial the allocator probably saw requests other than the
held pattern (credits returning a cycle apart after the release, or a
stream ending in the window); this was not traced. The draft fails on the
present RTL, so it was not added, and mutants 10 and 100 stand as
weaknesses of the bench. The 4.5 trial is open until it is traced.

Tests for survivors 10 and 100, and a second lock
-------------------------------------------------

``test=pointer_lock`` (in the ``test=all_to_all`` run) presets the ten
pointers with five single flits on one permutation, then holds one
192-flit packet on each of an input's three VCs to the first pattern's
outputs (N to E, S, W; E to S, W, L; S to N, E, L; W to N, E, L; L to N,
S, W), in 64 trials that start 766 cycles apart, so each meets the LFSR at
the next phase. It fails below 4.95 flits a cycle over a 100-cycle window.
On the RTL every trial read 5.000; survivor 10 read 3.75 in 29 of 64
trials and survivor 100 3.85 to 3.87 in 4 (the mutant netlist of the
mutation check). In a scratch clone the mutation check then caught 28 of
30 over all modules and 18 of 20 in control logic; 14, 22, 90 and 96
survive as before. CI's run at ``27fcc76`` (its regression variant of the
bench, without ``test=pointer_lock_second``) passed the check, and of the
top's survivors only 14, 22, 90 and 96 remained.

The same search found a pattern that the present rule does not leave (N
to E, S, W; E to N, W, L; S to N, E, L; W to N, S, L; L to E, S, W). The
earlier statement above, that the present rule left every lock at all 255
phases, is wrong for it: in the bench 33 of 64 trials stay near 3.76
flits a cycle with the same two requests each cycle and every credit
available, since refusal-free cycles reset the refusal run and no output
is refused twice running. It runs as ``test=pointer_lock_second`` and
fails, a listed miss (``signoff/pending``, ``pointer-lock-second``).

The mended input side and register block
----------------------------------------

The mends of the wait count, the escape hop check until allocation, the
credits on the alive pins and the register block's read data brought four
tests (``test=timeout_max``, ``escape_hop_down``, ``alive_pulse`` and
``reg_reset_read``), each seen failing on the RTL before its mend and
passing after it, also at ``VC_COUNT`` 6 (``make bench-vc6``). The
reference model now follows the interface's route rules: a head whose
escape hop went down may be dropped or leave by a later lookup, a queued
head keeps its route until it is the oldest not yet allocated, and an
adaptive output counts as up at allocation, not at the head's arrival.

CI's mutation check on the mended RTL (``make ci-bench`` at ``1384640``)
left new survivors in the new logic. Tests for them followed:

=================================================  =====================================
survivor                                           test that catches it
=================================================  =====================================
the unroute slot compare stuck at 1 (every entry   ``test=route_kept``: heads queued
of a VC loses its route)                           behind the oldest keep their route
                                                   while their hop is down
the same compare stuck at 0 in ``u_port_n``'s      ``test=escape_hop_down``, now on every
escape VC                                          input, with a head in every entry
``credit_open`` inverted in the round-robin        ``test=credit_order``: the announced
pointer's update                                   credits go round the VCs in turn
``!candidate_hop_up[0]`` stuck at 1 (heads looked  ``test=timeout_each_vc``: a head
up again every cycle)                              passing ``T_OUT`` leaves at edge
                                                   ``T_OUT`` + 8 from every input and VC
=================================================  =====================================

The partition's runs in ``designs/mesh_port.json`` carry these tests, so
its mutation check counts them. CI at ``9adfa85`` then read 90% and 95%
for the partition by the top bench alone (survivor 105, the decode gate's
reset term, argued equivalent above) and 93.3% and 95% for the top
(survivors 14, the clock gate's test pin; 24, the local port's head queue
written on every flit; 97, a route store's slot compare stuck at 1 in the
local port's permits). Two mask mutants of the escape VC's requests stay
caught only by the partition's own bench: the top's allocator never reads
the escape VC's masks, so no top pin shows them.

Weaknesses of the bench found on the way, not mended:

- once a packet's route is uncertain (its escape hop went down while it
  waited), it counts as resolved, so a test that only waits for delivery
  returns at once for it;
- the escape hop check at allocation never binds, since in every
  link-change test the adaptive output is also the escape hop;
- a packet that may have been sunk or dropped widens both counters' ranges,
  with no joint check that it was exactly one;
- ``test=reg_reset_read`` assumes the bench's 10 ns ``reg_clk``. Since
  ``c1cde3f`` it also checks the register block's 64-cycle restart guard
  (no acknowledge of an access done again earlier than 64 ``clk`` cycles
  after ``rst_n`` rises): a hand-made mutant whose guard counts 3 bits
  passed the bench before and fails it at 29 to 36 cycles. A scratch copy
  of the bench read the RTL's earliest acknowledge 85 cycles after
  ``rst_n`` at 1.3 ns. That mutant is not one of the tool's;
- ``test=resets`` reaches its watchdog at ``+period_ns=1.25`` (before and
  after the mends); sign-off runs it at 1.3 ns.
