Channels of the memory stack
============================

The plan put the histogram and candidate macros in one stack with their pin edges facing in pairs across 30 um
channels under a hard placement blockage. The macros' LEFs were read to check it. Every signal pin of the 256 x 48
and 256 x 32 macros lies on the south edge on Metal2, from x = 3.29 to 592.93 um and 3.29 to 413.09 um. Of the
266 pins of a 256 x 48 macro, 169 switch once ``A_BM``, ``A_BIST_BM`` and ``A_DLY`` are tied, so a histogram pair
has 338 wires and a candidate pair 242.

A 30 um channel holds 71 tracks on Metal3 and about 64 usable ones on Metal5 between straps, about 135 along the
channel, while a pair needs about 220 wires to leave it. Each histogram wrapper also needs about 125 pin-edge and
collar flip-flops, about 20,000 um2 a pair with the compare logic, more than the 17,900 um2 of the channel.

The two pin-facing channels were therefore widened to 100 um and opened to placement, which gives 452 tracks and
59,600 um2 a channel. The back-to-back channel between histogram 1 and candidate 0 stays 30 um with a hard
blockage. The stack is 705 um tall and stands between the collar bands with 109 um to spare on each side. Global
route of the stitched design showed no overflow (Metal2 50%, Metal3 47%, Metal4 22%, Metal5 20% usage), and
``make check-floorplan`` holds the channel widths.
