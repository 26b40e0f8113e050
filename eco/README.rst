Record timestamp ECO
====================

Revision 2 of the top (configuration ``ffx_top_eco2``) adds T, the time of
each record's last counted packet, to beat 0 bits 215:176 and reads ID
0x46465802 (interface specification, "Revisions" and "Last packet time").
The released RTL, testbench and model stay as they are. This folder holds
the change as patches, which make applies, in this order, to a copy of
``rtl/``, ``tb/`` and ``model/`` under ``build/eco2/src`` (``make
eco2-sources``). The design file ``designs/ffx_top_eco2.json`` names that
copy, so synthesis, equivalence, the testbench and the mutants of revision 2
all read it.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``tb.patch``
     - The top's testbench of revision 2
   * - ``model.patch``
     - Its reference model
   * - ``rtl.patch``
     - The RTL: the slot state's 64-way read of the arrival times into a
       40-bit register ``info_time``, beat 0 bits 215:176 in the export, and
       the ID

Testbench and model
-------------------

``tb.patch`` and ``model.patch`` turn the released testbench and reference
model into those of revision 2. They were written from the specification
before the RTL patch, and landed first. The model puts T into beat 0 bits
215:176, expects ID 0x46465802 and takes every inter-arrival time modulo
2^40, floored to 16 ns units and saturated, so it accepts any timestamp. A
record that differs from the model is reported with the names of the fields
that differ. The testbench gives each flow its own random 40-bit base time
off the 16 ns grid. One flow in four starts just below the wrap at 2^40 and
one in four just below a multiple of 2^32, and the times that a test sets
are offsets from that base, so the gaps a test needs are kept. Every run
reads the ID register at start-up. The windows test also sends flows back to
back, so that packets past the window are skipped while the closing record
is on its way, and ends with flows whose steps sit at the edges of the
inter-arrival field (1 ns across the wrap, just under and exactly 65535
units, a step back). The collide test looks the closed flow up on a second
channel in the same frame as its window-closing packet.

Two cases came later, again without the RTL patch, and the specification
decides every expected value in them. In this design, whether a race meets
the idle close in the lookup's own cycle, where the hit wins, or one or two
cycles after it, where the packet is skipped as closing, depends only on
the channel and the slot. The scanner test therefore adds three
searches that put the hit, the window-closing hit and the new flow in slots
that give each of the three meetings. The idle test ends with a slot taken
again as its record leaves. Fifteen flows hold the other slots of slice 1
with TIMEOUT 0, and with WINDOW 1 a second new flow follows each closing
flow at a gap that moves across the exit of the first flow's record in
steps of 2 cycles. Until that record has left, the slot may or may not be
back, so the model keeps both outcomes of such a lookup, and T is checked
exactly on every record that leaves. At a core reset and at the end the
model also checks that every such flow that stayed untracked found all 16
slots held by flows that surely had them.

The runs are the same twelve. The scanner run now takes 104,320 cycles, so
the default watchdog is 200 us. All twelve take about 19 s together in the
sign-off's simulator, against 12 s for the first version of the patches on
the same machine.

RTL
---

The slot state already keeps each slot's last arrival (40 flops, loaded
only when a packet is counted) and reads the closing slot's hash, count and
reason for the export every cycle on ``info_slot``. ``rtl.patch`` adds
``info_time <= arrival[info_slot]`` to that register, inside the slot state
beside the arrival flops, so only the 40 registered bits travel east. The
export puts ``info_time`` into beat 0 without a register of its own:
``info_slot`` is the export's slot register, which holds from the result's
capture to the beat-0 write. A closing slot takes no packet, and the export
frees the slot only in the cycle after the beat-0 write (``free_valid`` is
the registered commit), so no new flow can take the slot and load its
arrival before T is written, and the read holds through the write. Two assertions say so. One in the export checks that
``info_time`` at the beat-0 write equals its value at ``STEP_INFO``, and one in
the top checks that bits 215:176 written into the queue equal the time of
the last packet counted in the record's own slot, which the top keeps apart
from the arrival flops, so that a wrong load of those flops shows too.
