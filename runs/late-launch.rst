Capture within a bit
====================

The receive training of release 1.4 gave the frame lane the eye whose
centre is nearest tap 63.5 and each data lane the whole run nearest the
frame tap. A partner that launches its bits 151 ps after its clock edge puts
the frame lane's transitions near tap 61, so the training took tap 94, and
each bit reached its IDDRX2F 151 + 94 x 25 = 2,501 ps after the edge that
launched it, after the next edge. Two bits of every lane were then in the
delay line at any time. When the partner stopped its clock for less than a
loss, the last bit before the stop, held on the pin, overwrote the one
behind it before any edge took it. Bit time 6 of the word before the stop
took the value of bit time 7, the message was committed, no loss was
counted and the link did not retrain.

The same happened with the skewed lanes of the other top-level cases
(pins 500 ps before to 300 ps after the clock pin). Stops right after the
header changed bit 53 of a stored header at 3fcc3c0, which was listed as a
known issue and not investigated, and ``top_reset_clock_edges`` placed its
stops before the second or third word of a POST instead.

Fix
---

0794672. Every lane, frame and data alike, takes the eye whose centre is
nearest tap 33, the centre of the next edge's eye when the lane's path and
the clock's match, whether or not an end of the range cuts it (LVDS link,
Training and alignment). The eye taken then belongs to the bit's own edge
or the next one for every arrival in the pin timing budget (Capture within
a bit). Lanes taken at different edges are a bit apart, which the lane
check takes back.

Runs
----

``top_late_launch_stops`` (CI) has the partner launch 100 to 160 ps after
its clock edge on every lane (151 ps on the frame lane and data lane 5),
and stops its clock for 0.20 to 0.80 us in 50 ns steps after word 0 or
word 2 of every fourth POST, 26 stops in all. ``--group late``
(``make toptb-late``) runs four more traffic seeds with other clock pin
delays and lane orders, 122 stops each in 10 ns steps.

With the RTL of 0310794 (release 1.4) and the new cases, in a clean clone
with the testbench files copied in:

::

  top_late_launch_stops      FAIL 13 RELEASEs with a payload that no accepted POST carries, the first:
    REL 00000000 5904 0000 a97cac00000000049d9d503487a12b59 # header 8000000400001710 ...
    (payload a97cac00000000049dc0503487a12b59 due)
  13 RELEASEs whose header or threshold differs from their POST's, the first:
    REL 00000000 7843 0000 273fe1f70000000081466af7b762bba6 # header 8020000000001ea3 ...
    (header 8000000000001ea3 threshold 0000000000000002 due)

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 0310794
     - RTL of 0794672
   * - ``top_late_launch_stops``
     - fails, all 26 stops change their POST (13 headers with bit 53
       set, 13 payload words with byte 6 equal to byte 7), no loss, retrain
       count 1 before and after
     - passes, 26 stops with no loss and the link up, 104 releases,
       retrain count 1 before and after
   * - ``--group late``, four cases
     - all four fail, 61 changed headers and 61 changed payload words each
     - all four pass, 122 stops and 488 releases each

A one-off copy of ``top_reset_clock_edges`` with its stops placed before
word 1, 2 or 3 in turn (``1 + index % 3`` in place of ``2 + index % 2`` in
the generator, skewed lanes, stops of 0.90 to 1.28 us) was run in scratch
clones. With the RTL of 0310794 it failed with three changed headers, the
first ``0x8020_0000_0000_1166`` for ``0x8000_0000_0000_1166``. With the RTL
of 0794672 it passed (188 messages, 23 releases). So the known issue of a
short stop after a POST's first word had the same cause, and the committed
case keeps its stop positions.
