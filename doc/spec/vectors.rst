Test vectors
============

The reference model, the traffic generator and both testbenches exchange
plain text files. Numbers are decimal unless marked hex, and ``#`` starts a
comment.

Traffic files (``.trf``) list the engine messages in stream order:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``CFG seq_start <hex>``
     - first sequence number (default 0); before any message
   * - ``CFG fanout_limit <n>``, ``CFG chain_limit <n>``
     - limits (defaults as specified); before any message
   * - ``INC <counter>``
     - INC of counter ID 0 to 8191
   * - ``POST <counter> <tag> <threshold hex> <payload hex>``
     - POST; the payload is 32 hex digits, word 3 first, and is unique
       within a file so that a release can be matched to its POST
   * - ``READ <counter> <tag>``
     - READ
   * - ``CTR_READ <counter>``
     - register counter read
   * - ``CTR_WRITE <counter> <value hex>``
     - register counter write
   * - ``CANCEL <counter> <tag>``
     - CANCEL
   * - ``GAP <cycles>``
     - no message offered for that many engine cycles (timing only)

Outside GAP lines a testbench offers the next two messages of the stream on
both ingress lanes in every cycle. The ``fullload`` profile relies on this:
each microsecond (50 cycles) of its stream is 26 lane pairs and 24 idle
cycles, which carries 50 INCs and 2 POSTs. A POST that finds the descriptor
free list empty (status 4) cannot be written in a traffic file, so a
testbench that compares with the model keeps handles available.

Result files (``.out``) hold two streams, each in the order the engine sent
it. The model writes the expected file and a testbench the actual one, and
the two must be equal line for line within each stream.

.. list-table::
   :header-rows: 1

   * - line
     - stream
     - fields
   * - ``REL <trigger hex8> <counter> <stamp hex4> <payload hex>``
     - release
     - trigger sequence number, counter ID, stamp, payload of the POST
   * - ``CPL <sequence hex8> <tag> <status>``
     - reply
     - completion of a POST
   * - ``CTR <sequence hex8> <tag> <counter> <value hex16>``
     - reply
     - reply to a READ
   * - ``REG <sequence hex8> <counter> <value hex16>``
     - reply
     - reply to CTR_READ or CTR_WRITE (source 1), the value after it
   * - ``CXL <sequence hex8> <tag> <removed>``
     - reply
     - CANCELLED, with the number of commands removed

CTR_READ and CTR_WRITE lines stand for the register file's counter
accesses. The link cannot carry them, so only engine-level files and the
``access`` profile hold them.

Trace files (``.trc``) hold one event per line:

``TRC <slice> <lane> <kind hex> <detail hex> <counter> <value hex16> <sequence hex8>``

The lane is ``0`` or ``1`` for the slice's trace lanes and ``R`` for a
release event taken from the release port. Kind, detail, counter, value and
sequence are the trace record's fields, and the handle is left out.
``ref/toe_trace.py IN.trf -o EXPECTED.trc`` writes the events that the model
predicts for a traffic file, each lane in the order the slice gives it, and
``ref/toe_trace.py --compare EXPECTED.trc ACTUAL.trc`` compares the two files
lane by lane and slice by slice. The order between lanes and slices is free.
Every kind of lanes 0 and 1 and the release events are predicted exactly.
