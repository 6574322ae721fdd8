p1: floorplan and unit pictures of r10
======================================

The pictures in this folder show the final layout of flow run r10, made in ``build/flow`` by the flow
of commit 6c0d8e3. ``make picture`` draws them from ``final/woldgate_tap.def`` of the build folder in
about 30 seconds.

The pictures now committed were drawn again by ``make picture`` from flow run r14 (commit e5caed4, in
the checkout of sign-off run s4). Its floorplan, placement and tree stages report the same figures as
r10's, and the pictures show the same placement, so the reading below holds for r14. The figures quoted
below were measured on r10.

================= ============ ========================================================
picture           size (px)    contents
================= ============ ========================================================
layout.png        1600 x 1251  die, macros with their M4 pins, standard cells, placement
                               regions and signal pins
layout_small.png  800 x 625    the same, for the top of the README
units.png         1600 x 945   standard cells and macros coloured by unit and link,
                               with a legend
================= ============ ========================================================

Floorplan picture
-----------------

The earlier picture drew every layer, so the M8 and M9 mesh covered the macros and the cells. The
floorplan picture is now the viewer's ``save_image`` with every layer off but M4 and M6, which carry
the signal pins. Wires, the supply nets, fill, tap and decap cells, instance names and the macros'
blockages are hidden. Standard cells are grey, so black gaps inside the core are fill. The two
placement regions are dark grey: the Gray launch register at mid-height of the west edge and the
east-edge port registers. At 800 px the viewer drops cells smaller than a pixel, so the small
picture is the large one averaged over 2 x 2 pixels.

Unit picture
------------

Of the 159,948 standard cells, only 22,244 carry their unit in the instance name: every register
(21,973) and 271 tie cells. The 16 macros do too, and the 1,032 clock tree buffers are known by
name and drawn grey. The other 136,672 cells have numbered names from synthesis and from the
layout's repair steps. Each of those takes the unit of the nearest named cell, counting nets
between them. Clock and scan-enable pins and nets of more than 64 cells are left out. A cell reached
from two units in the same step goes to the unit with more connections, so the result is an
estimate whose borders between units are approximate. Every cell was reached within 13 steps. The
median position of each unit's named cells lies within 8.3 um of the median of all its cells. The
exceptions are decoders 0 and 2 (14.7 and 18.5 um), which fill the corners, and the stamp counter
(19.4 um), whose Gray registers sit in the west region.

Positions are the 10th to 90th percentiles of the cells' x and y, in um. The die is 249.48 x 192.51 um.

============== ========= ========== ================ ================
unit           cells     area (um²) x                y
============== ========= ========== ================ ================
lane link 0    6,178     975        4.8 to 68.5      108.5 to 142.3
lane link 1    6,335     996        6.5 to 78.6      98.8 to 116.1
lane link 2    6,533     1,007      5.3 to 65.4      70.5 to 94.0
lane link 3    6,267     984        4.9 to 75.9      52.1 to 87.5
decoder 0      22,751    3,186      12.5 to 90.1     139.6 to 186.0
decoder 1      23,017    3,182      71.2 to 140.0    104.8 to 152.6
decoder 2      23,096    3,220      11.4 to 90.5     6.5 to 53.7
decoder 3      23,067    3,198      66.3 to 143.0    38.1 to 84.5
follower 0     2,780     461        144.6 to 161.0   123.9 to 173.9
follower 1     2,794     463        163.0 to 179.8   115.0 to 140.1
follower 2     2,769     461        166.2 to 185.2   47.8 to 72.4
follower 3     2,855     469        148.8 to 164.4   50.0 to 80.0
queues 0       6,032     881        184.5 to 232.0   110.4 to 172.8
queues 1       6,596     947        191.1 to 230.7   104.2 to 145.8
queues 2       5,740     858        190.5 to 234.4   21.6 to 84.2
queues 3       6,835     958        186.6 to 219.6   46.4 to 89.9
merge          1,037     171        198.7 to 236.0   91.0 to 106.7
configuration  3,011     476        154.5 to 233.2   89.1 to 101.2
time record    922       127        184.9 to 236.4   65.1 to 100.7
stamp counter  287       35         20.6 to 217.6    92.8 to 101.5
============== ========= ========== ================ ================

Placement against the plan
--------------------------

The placement follows the data flow of the Woldgate-TAP plan (Floorplan) from west to east. Lane links
sit at the west edge in the order of their links, link 0 at the north. Decoders follow, then
followers, then the queues under the video banks. Merge, time records and configuration sit in the
middle of the east edge, beside the output, time base and configuration pins, which lie between
y 62 and 117 um. The Gray launch register is in its region at mid-height of the west edge, and the
macro rows start at x = 96.1 um, east of the 70 um limit. Four parts could follow the flow more
closely.

The lane links do not form the 25 um column over the full height that the plan first drew. They
reach 65 to 79 um into the core and cover only y 52 to 142 um, and decoders 0 and 2 fill the
north-west and south-west corners. No region holds the lane links. Each lane clock pin sits at the
middle of its quarter, but the data pins gather at the quarter's inner end (lane 0 at y 145 to 150
um in the quarter from 144 to 191 um), 12 to 22 um from the clock pin for lanes 0, 2 and 3. The four
lane links take 3,962 um², which needs a column of about 30 um over the full height at the flow's
placement density of 0.70. You would give each lane link a region of about 30 um by one quarter of
the height, and spread each lane's data pins over its quarter around the clock pin.

Decoder 2 sits in the south-west corner and decoder 3 in the middle band, the reverse of the north,
where the outer link's decoder 0 sits in the corner beside its codeword buffer. The south row puts
link 3's codeword buffer on the west (x = 96.1 um) and link 2's east of it, so decoder 2 reaches
past decoder 3's buffer, and link 2's path from lane link to follower crosses link 3 twice. A region
for decoder 3 in the south-west corner, and one for decoder 0 in the north-west, would keep each
link in its own lane. The decoders take 12,786 um², 55% of the standard-cell area, and cannot fit
into the middle band beside the rest, so the two west corners are their natural place.

The queues of every link lie east of x = 185 um, so the queue logic of links 0 and 3 sits beside
the other link's video banks. The median queue cell lies 63 to 70 um east of the control RAMs' pin
edge at x = 141.5 um. The placement puts followers 0 and 3 next to their own links' west video
banks instead. A floorplan trial with the control RAMs at the east end of each row, next to the
queues, would show whether the row order should follow the data flow.

The east-edge region (x 236.4 to 248.4 um, full height) holds 329 cells with 92 um² of area, all
between y 60 and 117 um, and leaves about 2,200 um² (4.7% of the core) empty. Cutting the region to
y 55 to 125 um would return about 1,400 um² to the queues and the merge at the crowded east end.

Not checked
-----------

None of these changes was tried, and no timing or wire length was measured for them. The unit
colours rest on the connectivity estimate above, not on a hierarchical netlist, because the
synthesized netlist is flat at every stage. The GDS was not drawn. The floorplan picture takes
2.9 MB because the standard-cell pattern compresses poorly.
