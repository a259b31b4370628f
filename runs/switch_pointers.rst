Switch pointers under all-to-all traffic
========================================

The switch allocator's grant pointers step up and its accept pointers step
down, both moving only on accept. From reset, all-to-all traffic gives five
grants a cycle. The open question was how many other pointer states lock at
fewer, and whether a change to the pointer update alone removes the lock.
The first part below is the search among deterministic rules on the frozen
RTL; the second is the refused step that the RTL now has.

Model
-----

``make -C model pointers`` runs ``model/switch_pointers.py``. It finds the
states reachable from reset under any requests (only matched pairs move
their pointers, so single requests reach them all), then follows each state
under full requests, no U-turns, until it repeats, and takes the grants per
cycle of the cycle it falls into. Rules whose unmatched pointers also move
are judged over all 1,048,576 states. On the frozen rule the target exited 1::

  rule                                              states  below 5   share  lowest  reset
  present: grant up, accept down                    732344    34625   4.73%   4.000  5.000
  grant up, accept up                               732344   726520  99.20%   4.000  4.000
  refused grant pointer steps 1                    1048576  1044480  99.61%   2.000  2.000
  idle accept pointer steps back 1                 1048576    52320   4.99%   4.000  5.000
  accept pointer steps 1, idle steps back 1        1048576     7500   0.72%   4.000  5.000
  FAIL present rule: 34625 reachable states settle below 5 grants per cycle

==========================================  ==========  ===========  ==========
rule                                        states      below 5      from reset
==========================================  ==========  ===========  ==========
grant up, accept down (present)             732,344     34,625       5.0
grant down, accept up                       732,344     34,625       5.0
grant up, accept up                         732,344     726,520      4.0
grant down, accept down                     732,344     726,520      4.0
refused grant pointer steps 1               1,048,576   1,044,480    2.0
refused grant pointer steps 2               1,048,576   1,031,440    4.0
refused grant pointer steps back 1          1,048,576   983,040      3.5
idle accept pointer steps 1                 1,048,576   211,920      5.0
idle accept pointer steps 2                 1,048,576   212,080      5.0
idle accept pointer steps back 1            1,048,576   52,320       5.0
accept pointer steps 1 on accept            1,048,576   127,580      5.0
accept pointer moves on contention only     1,048,576   102,150      5.0
accept pointer steps 1, idle steps back 1   1,048,576   7,500        5.0
==========================================  ==========  ===========  ==========

Every state of the present rule settles at 4.0 or 5.0. The 34,625 locked
states fall into two cycles of five states each, in which two outputs grant
one input, another input gets no grant and the refused output keeps its
pointer. Every other state reaches the one five-grant cycle, four states in
which every output grants the input one, two, three and then four ports on.

Moving the refused grant pointer breaks the rotation from reset, as
round-robin matching without iSLIP's rule does. Moving idle or contended
accept pointers leaves the rotation alone, but every such rule keeps locked
states. We also tried, in a prototype of the same model, 527 rules in which
single outputs step a refused pointer or single inputs step an idle accept
pointer by their own amounts. None gave five grants from every state, the
best leaving 52,320 states locked, so the RTL is unchanged and the lock stays
a listed miss. ``--search`` runs all 192 combinations of direction, refused
step, idle step and accept update. It was stopped after 37 of them, all with
both pointers stepping up and none free of locks.

Bench
-----

The bench's all-to-all traffic sends 4-flit packets on two adaptive VCs per
input, so an input requests at most two outputs at once and the model's
figures do not carry over. ``test=all_to_all_histories`` measures all-to-all
traffic for 400 cycles after each of 32 random single-flit histories of 100
cycles (seeds 101 to 132) and needs five grants a cycle after every one. It
fails on the present RTL::

  all-to-all after random history 101: 4.2125 flits per cycle
  ERROR cycle 35775: all-to-all traffic stays below 5 flits per cycle after 1 of 32 random histories
  FIGURE all_to_all_histories_below_five 1.0000
  FIGURE all_to_all_lowest_after_histories 4.2125

The same history locks whichever tests ran before it in the run, because each
history reseeds the random generator. With accept pointers turned to step up
like the grant pointers, an earlier form of the test (20 histories of 200
cycles) found two histories at 4.0, and ``test=all_to_all`` failed after its
first history.

======================================  =========  =========  ================
bench sweep, present RTL                histories  locked     figure
======================================  =========  =========  ================
histories of 20 cycles                  100        0          5.000
histories of 50 cycles                  60         0          5.000
histories of 100 cycles                 100        1          4.21 (seed 101)
histories of 200 cycles                 120        0          5.000
histories of 500 cycles                 100        0          5.000
histories of 1,000 cycles               60         0          5.000
======================================  =========  =========  ================

The sweep ran bench variants with the history count and length as plusargs,
which the committed test does not take. About one history in 540 locks, not
the one in eight that was listed before, and that figure was not reproduced.

The test runs in the ``test=table_rewrite`` entry, because ``design.json``
already holds the twelve runs that the bench allows, and a failing run drops
its figures: in the ``test=all_to_all`` entry it hid
``all_to_all_grants_per_cycle``. The bench check therefore fails on that one
run until the lock is removed, and the mutation check, which needs every run
to pass, cannot run meanwhile.

The refused step
----------------

No deterministic rule gave five grants from every state, so the refused
grant pointer steps at random: an output whose grant is refused moves its
pointer past the refused input when its bit of an 8-bit LFSR (x^8 + x^6 +
x^5 + x^4 + 1) is set. The five-grant rotation refuses nothing, so no step
ever disturbs it. Three conditions on the step were tried, each in the model
and in the bench's two all-to-all tests:

==========================================  ===========================  ==========================================
step on the LFSR bit when                   model                        bench (``all_to_all``, ``_histories``)
==========================================  ===========================  ==========================================
refused now                                 every state reaches five     3.876 and 3.843 after histories 1 and 2;
                                            (all 255 phases, slowest     4 of 32 histories below five (3.82 to 3.96)
                                            59 cycles)
refused now and in the cycle before         261,380,096 of 268,435,456   5.000 after every history
(same output)                               states can reach five: the
                                            locked patterns refuse a
                                            different output each cycle
refused now and, in the cycle before, any   every state can reach five   3.838 and 3.880; history 101 at 3.94
output refused
refused now and either the same output in   every state reaches five     5.000 from reset, after histories 1 and 2,
the cycle before or refusals in each of     (free bits and the LFSR at   and after each of the 32 histories
the last seven cycles (the RTL)             all 255 phases, slowest 69
                                            cycles)
==========================================  ===========================  ==========================================

``make -C model pointers`` now runs the deterministic table above and then
``model/pointer_step.c`` on the present rule. Its state is the pointers, the
five refused-last-cycle flags and the refusal run (2^28 states); tables of
successors come from ``switch_pointers.py --step-tables``. It passed (3 min
44 s)::

  pointer_step: a refused grant steps on its LFSR bit after a refusal of the same output in the cycle before or after seven cycles with refusals
    pointer states in the five-grant rotation: 4096
    free bits: 268435456 of 268435456 states (pointers, flags, run) can reach the rotation (11 rounds)
    LFSR taps 0xb8, all 255 phases, both starts: 0 of 534773760 runs not in the rotation after 400 cycles; the slowest reached it in 69
  PASS present rule: every state reaches five grants per cycle

``make -C model pointer-step-bad`` runs the checker on the rule without the
run term, which locks, and passes only if the checker fails; it did::

    free bits: 261380096 of 268435456 states (pointers, flags, run) can reach the rotation (10 rounds)
    LFSR taps 0xb8, all 255 phases, both starts: 24329165 of 534773760 runs not in the rotation after 400 cycles; the slowest reached it in 21
  FAIL present rule: some state does not reach five grants per cycle

The LFSR check starts from flags clear and run 0 (as after idle cycles,
which refuse nothing) and from flags all set and run 7; other starting flags
are covered by the free-bit check only. The model's traffic is full
all-to-all requests; the bench's is 4-flit packets on two VCs, which the
model does not follow, and the bench runs are the check there.

With the step in the RTL, ``signoff run signoff/carnac_rtr.toml --only
lock,design,bench,coverage,mutants`` passed its bench (16 of 16 items,
``test=all_to_all_histories`` among them: 0 of 32 histories below five,
lowest 5.000) and coverage; the unit benches passed. The step adds an 8-bit
LFSR, five refused flags and a 3-bit run counter to the switch allocator
(16 flops), and a multiplexer ahead of each grant pointer's ``advance``
select.

A locking pattern the step does not free
----------------------------------------

The model above follows full all-to-all requests. With three VCs an input
requests at most three outputs, and under the fixed requests N to E, S, W;
E to N, W, L; S to N, E, L; W to N, S, L; L to E, S, W the present rule
stays locked: a model of the allocator (checked against ``switch_alloc.sv``
on 300,000 random cycles, outside the repository) left 130,111,427 of
534,773,760 phase and start runs locked after 400 cycles, and the bench's
``test=pointer_lock_second`` reads about 3.76 flits a cycle in 33 of 64
trials. Each output is refused on 21 to 26 cycles of 100, never twice
running, and cycles without a refusal reset the run counter, so neither
term of the step fires. The rule is therefore not yet right, and the test
is a listed miss.
