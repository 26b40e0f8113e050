r03: first placement of the top
===============================

The top was floorplanned on the slice outline of r02 (127.0 x 152.0 um):
two columns of slices with a 12 um channel, two rows with a 12 um channel,
and a north strip of 111 um that holds the five memories and the top's
logic. The die came to 268.2 x 429.0 um (1:1.600). The plan's 90 um strip
and 235 x 376 um die assumed a 110 x 132 um slice.

Placed timing at SS with ideal clocks, scan flops and clock gates had a
worst slack of +100.8 ps and no violation. The worst paths ran from
``scan_in[7]`` into ``u_slice1``, from ``ch3_tvalid`` to the ingress
``tready`` flop and from ``u_slice1`` to ``scan_out[6]``. A trial global
route used 8.4% of the resources with no overflow; the worst spot (119%) was
at the pin edge of the east record file.

The run also measured the time that the top uses outside each slice pin,
which set the slice's partition budgets:

.. list-table::
   :header-rows: 1

   * - Pins
     - Used at the worst slice (ps)
     - Budget (ps)
   * - ``sn_`` beats in
     - 554
     - 600
   * - ``sn_tready`` out
     - 668
     - 700
   * - ``cmd_`` in
     - 489
     - 550
   * - ``cmd_ready`` out
     - 584 to 735
     - 750
   * - ``res_ready`` in
     - 342 to 386
     - 450
   * - ``res_`` out
     - 563 to 698
     - 700

These paths had slack to spare, so the placer did not fight for them and
the figures moved by up to 150 ps between trial runs. The ranges are over
those runs; only the last run's report is kept. ``cmd_ready`` passes about
11 gate levels in the lookup before a flop, which is why it takes the
largest share.

Not checked here: hold, clock trees and routing of the top, and the top's
IR drop (a first estimate of 0.93% for the top's own cells rests on default
activity and is not a sign-off figure).
