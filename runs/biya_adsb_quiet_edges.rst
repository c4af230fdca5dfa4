Case quiet_edges: the quiet test at its bound
=============================================

The preamble's quiet test is ``2*q < L`` for each quiet tap (specification, Preamble detection). The fault checked here is a quiet test of ``2*q + 1 < L`` on chip 3: line 105 of ``rtl/preamble_correlator.v`` with ``{tap30, 1'b1}`` in place of ``{tap30, 1'b0}``. It shows only where a quiet tap reads exactly half the level, rounded down. Case ``quiet_edges`` (tests/cases/README.rst) plays eight short replies without noise, one for each quiet chip at a level of 101 with the tap at 50, where the test holds by one, and one for each at a level of 100 with the tap at 50, where it fails by one. It ends run ``lead``. The RTL is unchanged.

Bench with the fault
--------------------

A copy of commit 8253762 with only that line changed, ``signoff run signoff/biya_adsb.toml --only lock,design,bench``: bench fails, with run ``lead`` failed and the other eleven runs passed. ``signoff run signoff/beam_quad.toml --only lock,design,bench`` on the same copy fails the same run. Excerpt of run ``lead``::

   ERROR at 2415466.2 ns: quiet_edges: message 33 differs from the model in time 1001/1000 level 83/101
       got   time 1001 beam 5 long 0 resolved 0 under 0 overlapped 0 parity_ok 1 level 83 words 000003e950040053 5dda8dbfea953300 0000000000000000
       model time 1000 beam 5 long 0 resolved 0 under 0 overlapped 0 parity_ok 1 level 101 words 000003e850040065 5dda8dbfea953300 0000000000000000
   ERROR at 2415466.2 ns: quiet_edges: model message 1 not received: time 1000 beam 5 long 0 resolved 0 under 0 overlapped 0 parity_ok 1 level 101 words 000003e850040065 5dda8dbfea953300 0000000000000000
   [2415466.2 ns] quiet_edges: 5 messages received, 4 of 5 model messages matched, 1 unexpected, 0 out of order
   BENCH FAIL: 2 errors in run lead

On commit 8253762 itself, the same command passes bench, 21 of 21 items, and run ``lead`` reads::

   [2415466.2 ns] quiet_edges: 5 messages received, 5 of 5 model messages matched, 0 unexpected, 0 out of order

The replies at 3,100, 4,500 and 5,200 are those of chips 1, 5 and 8 at level 100, which neither the model nor the RTL delivers: the quiet test rejects them at their own start, and no start near it opens a slot. The reply of chip 3 at level 100 (3,800) is queued from vector 3,801 at level 82, the start one sample later, where the tap holds only four of the chip's samples.

Model with each test moved by one
---------------------------------

``make quiet-bound`` (analysis/quiet_bound/quiet_bound.py) runs the case on the reference model with each chip's test changed to ``2*q + 1 < L`` and to ``2*q <= L`` in turn, and prints word 0 (time, beam, flags and level) of the messages that change::

   unchanged model: 5 messages, word 0 0000012c10040065 000003e850040065 000006a490040065 00000960d0040065 00000ed960040052
   chip 1, 2*q + 1 < L  differs: lost 0000012c10040065, added none
   chip 1, 2*q <= L     differs: lost none, added 00000c1c20040064
   chip 3, 2*q + 1 < L  differs: lost 000003e850040065, added 000003e950040053
   chip 3, 2*q <= L     differs: lost 00000ed960040052, added 00000ed860040064
   chip 5, 2*q + 1 < L  differs: lost 000006a490040065, added none
   chip 5, 2*q <= L     differs: lost none, added 00001194a0040064
   chip 8, 2*q + 1 < L  differs: lost 00000960d0040065, added none
   chip 8, 2*q <= L     differs: lost none, added 00001450e0040064

``make quiet-bound-bad`` runs the same on case ``empty_chips``, which holds no quiet tap at the bound, and must fail::

   unchanged model: 1 messages, word 0 0000035b000601c0
   chip 1, 2*q + 1 < L  SAME MESSAGES: lost none, added none
   chip 1, 2*q <= L     SAME MESSAGES: lost none, added none
   chip 3, 2*q + 1 < L  SAME MESSAGES: lost none, added none
   chip 3, 2*q <= L     SAME MESSAGES: lost none, added none
   chip 5, 2*q + 1 < L  SAME MESSAGES: lost none, added none
   chip 5, 2*q <= L     SAME MESSAGES: lost none, added none
   chip 8, 2*q + 1 < L  SAME MESSAGES: lost none, added none
   chip 8, 2*q <= L     SAME MESSAGES: lost none, added none
   exit status 1

Not done: the seven other changes of the test were run on the model only, not applied to the RTL.
