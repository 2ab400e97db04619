Protocol models, earlier runs
=============================

These runs of the Murphi models came before the present figures of the
specification's protocol models section, or were made by hand on copies of
the models. The state count at which an error is found depends on the number
of threads.

Message model before the accept step
------------------------------------

One ``MODEL_THREADS=4 make model`` run on the merged tree (commit d5d418f,
with the release horizon, the reconfiguration fault and five-bit try
numbers), on the 15-core build machine shared with other jobs:

.. list-table::
   :header-rows: 1

   * - configuration
     - states
     - run time
   * - ``message_traffic``
     - 9,978,304
     - 84.3 s
   * - ``message_faults`` (all 16 scripts)
     - 33,957,539
     - 199.9 s
   * - ``message_recovery``
     - 536,975
     - 10.0 s
   * - ``message_window``
     - 2,798,685
     - 98.9 s

The message model explored the same states as before the release horizon,
because there the release horizon equals the horizon. The reconfiguration and
the session step doubled the states of ``message_traffic`` and
``message_faults``. With the session rule off the model found the second
COMPLETION after 210,896 states in this run. The accept step and the split of
``message_faults`` into two halves followed (runs/link-history.rst, Message
model).

An earlier revision of the model, which sent LINKUP only when it carried news
and let a receiver align only after the peer's older words had landed, passed
two faults on two messages with 38 M states. No later revision was run with
two faults.

Slice pipeline model
--------------------

``MODEL_THREADS=4 model/check.sh`` runs of the model with the walk debt, each
with the settings that ``make model`` gives it, on the tree of commit 878464f
with the walk debt added to the RTL and the reference model:

.. list-table::
   :header-rows: 1

   * - configuration
     - states
     - run time
   * - ``slice_mixed``
     - 4,164,771
     - 37.0 s
   * - ``slice_deep``
     - 1,503,590
     - 19.3 s
   * - ``slice_debt_rtl``
     - 1,503,534
     - 21.0 s

The pipeline model grew from 3,852,566 and 1,455,564 states with the release
horizon register and the S2 finding. The walk debt left it almost where it
was (4,164,783 and 1,503,954 states before), because the debt follows from
the messages already taken, and a refused POST replaces a walk. The three runs
fired 11,682,766, 4,894,624 and 4,894,522 rules.

Self-test verdicts
------------------

``MODEL_THREADS=3 make model-selftest`` before the accept step, each verdict a
rejection as required. The three walk debt copies were run by hand with
``MODEL_THREADS=4`` on the model with the walk debt, and the two older
pipeline copies were rejected again in the same runs.

.. list-table::
   :header-rows: 1

   * - copy
     - verdict
   * - ``no_link_try``
     - CREDIT inside a message (1,636,252 states)
   * - ``no_window_guard``
     - live-window invariant fails (3,676 states)
   * - ``no_held_write``
     - unknown read data used (2,332 states)
   * - ``horizon_skips_s6``
     - horizon invariant fails (9,147 states)
   * - ``debt_walk_ahead``
     - count walk started with walk debt owed (165,996 states)
   * - ``debt_paid_ahead``
     - tables disagree with the reference (310,868 states)
   * - ``debt_bubble``
     - count walk started with walk debt owed (295,890 states)

With the accept step, ``MODEL_THREADS=8 make model-selftest`` rejected
``no_accept_order`` after 5,618 states and ``no_accept_low_first`` after
52,256 states, and ``no_link_try`` as a lost message after 1,154,674 states.

Planted faults run by hand
--------------------------

These copies of the pipeline model were run once with ``model/check.sh`` and
``MODEL_THREADS=4``, and each was rejected unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - planted fault
     - configuration
     - found as
   * - S6 bucket write not forwarded into the S4 row
     - 
     - tables disagree with the reference
   * - counter value not forwarded from S3
     - 
     - tables disagree with the reference
   * - two matching ways released in the wrong age order
     - 
     - release out of order
   * - a READ at the FIFO head is passed
     - ``slice_mixed``
     - release horizon moved back (83,024 states)
   * - a POST in S2 is passed before it is judged
     - ``slice_deep``
     - release horizon moved back (29,581 states)
   * - a walking INC in S6 is passed
     - ``slice_deep``
     - release horizon passed a record not yet readable (101,333 states)
   * - refusal judged on the debt register alone, before the message in S6
       completes
     - ``slice_deep``, ``slice_mixed``
     - count walk started with walk debt owed (98,691 and 1,285,054 states)
   * - a refused POST still appends
     - ``slice_deep``, ``slice_mixed``
     - refused POST changed a table (102,886 and 1,281,541 states), and
       without that check, tables disagree with the reference (161,833
       states)
   * - a refused POST sets the filter bits of its key
     - ``slice_deep``, ``slice_mixed``
     - no error found. The fault is equivalent, because a POST is refused
       only when the filter already holds all three bits of its key.

With the assertion that a count walk starts only at zero debt removed,
``debt_walk_ahead`` and ``debt_bubble`` failed as tables that disagree with
the reference (261,644 and 257,336 states).

Cancel
------

Both models gained CANCEL before the slice RTL was checked against the
reference model. The figures are from runs in the working tree before
commit e157eb8 with ``MODEL_THREADS=4``, at load averages of 4 to 45 while
other jobs shared the machine; they have not been rerun from a clean clone.

- ``message_faults_late`` of release 1.0 hit its 300 s limit here. Two of
  its scripts held most of the states (24.9 M and over 40.1 M). The fault
  runs now keep one engine message waiting for acknowledgement and leave
  the reconfiguration to ``message_recovery`` and
  ``message_cancel_recovery``, and the scripts are split into pieces, the
  largest 10.6 M states in 128.6 s.
- The slice model's five cancel configurations ran in 23.7 to 55.9 s with no
  error found. Its selftest copies with the pending count taken in S2, the
  walk bookkeeping removed, the active flag cleared by a step with a CANCEL
  behind it, a dead way matched without its generation and the S6
  generation bypass removed were each rejected with a named check.
- The message model's three cancel selftest copies (a removed command
  released, a reclaimed handle held twice, a CANCELLED reply ahead of an
  older reply of another slice) were rejected.

Message model at the CANCEL change
----------------------------------

One ``MODEL_THREADS=4 make model`` run at the CANCEL change, on the 15-core
build machine beside other jobs (load average 4 to 9). Runs of the same
configurations two to five at a time, at a load average of 27 to 45, gave
the same state counts in up to 258 s each. The figures before them were from
one ``MODEL_THREADS=4 make model`` run at commit 134e57c (the receiver's
accept step and the walk debt).

.. list-table::
   :header-rows: 1

   * - configuration
     - states
     - run time
   * - ``message_traffic``
     - 5,009,788
     - 47.0 s
   * - ``message_traffic_32``
     - 5,031,324
     - 43.4 s
   * - ``message_cancel``
     - 3,467,819
     - 31.9 s
   * - ``message_cancel_95``
     - 4,149,308
     - 38.3 s
   * - ``message_faults``
     - 9,683,502
     - 99.7 s
   * - ``message_faults_3``
     - 3,278,928
     - 32.6 s
   * - ``message_faults_6``
     - 6,682,686
     - 80.1 s
   * - ``message_faults_8``
     - 3,519,054
     - 36.2 s
   * - ``message_faults_10``
     - 10,597,058
     - 128.6 s
   * - ``message_faults_11``
     - 4,016,546
     - 41.0 s
   * - ``message_faults_14``
     - 6,446,016
     - 61.6 s
   * - ``message_cancel_faults``
     - 5,205,000
     - 48.7 s
   * - ``message_cancel_faults_20``
     - 2,637,114
     - 23.9 s
   * - ``message_cancel_faults_22``
     - 8,177,738
     - 79.3 s
   * - ``message_recovery``
     - 1,362,376
     - 49.3 s
   * - ``message_cancel_recovery``
     - 2,526,059
     - 168.4 s
   * - ``message_window``
     - 2,799,971
     - 155.8 s
   * - ``message_cancel_hold``
     - 1,027,465
     - 52.9 s

Link-up change
--------------

The message model gained the CHECK word, each side's ``peer_training`` and
the guard on alignment. Its eighteen configurations were run one at a time
with ``MODEL_THREADS=4`` and passed (figures in the specification's protocol
models section). The state counts grew by 0 to 10%, and the largest,
``message_faults_10``, took 11,533,182 states in 90.3 s.

``MODEL_THREADS=4 make model-selftest`` then rejected every copy as
required, ``no_send_check`` after 711,362 states and ``train_unanswered``
after 736,311, both on the liveness property. Two further copies were run by
hand with ``model/check.sh`` on the settings of ``message_recovery``:

.. list-table::
   :header-rows: 1

   * - copy
     - found as
   * - TRAIN sent in place of CHECK while ``peer_training`` is set
     - eight covers unreached and, with ``COVER_FAULTS=false``, liveness
       violated from the start state (2,045 states): neither side ever
       sends LINKUP
   * - guard on alignment removed
     - liveness violated (1,731,907 states): the engine aligns after its rx
       reset before sending TRAIN, and its CHECK leaves the partner up

In a clean clone of 98229eb, ``MODEL_THREADS=4 make model`` passed all 27
configurations beside other runs, the longest ``message_cancel_recovery``
(2,695,257 states, 103.6 s) and the largest ``message_faults_10``
(11,533,182 states, 92.6 s). ``make model-selftest`` in the same clone
rejected all 25 copies, ``no_send_check`` and ``train_unanswered`` among
them. The models did not change after 98229eb.

For release 1.2, in a clean clone of 3252699 (03:40 to 04:24 UTC, beside a
CI run for its first 16 minutes), ``MODEL_THREADS=4 make model`` passed all
27 configurations, the longest ``message_cancel_recovery`` (2,695,257
states, 100.5 s) and the largest ``message_faults_10`` (11,533,182 states,
90.4 s), and ``make model-selftest`` rejected all 25 copies.
