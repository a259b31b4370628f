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
