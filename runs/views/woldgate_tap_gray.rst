Woldgate-TAP Gray-bus spread
============================

The stamp count to the lanes and both pointers of every elastic buffer cross their clock domains in Gray code.
They were timed on the final DEF and SPEF of build folder ``flow`` with the functional constraints, at the
slow and at the fast corner. The launch is the latest arrival at the D pin of a first synchronizer stage, and
the spread is that arrival less the earliest one over the bits of the same bus. The limits are 678 ps for the
launch and 340 ps for the spread, and every time is in ps.

======================================================  ====  ===========  ===========  ===========  ===========  =======
bus                                                     bits  launch slow  spread slow  launch fast  spread fast  verdict
======================================================  ====  ===========  ===========  ===========  ===========  =======
count (48 bits)                                           48        413.5         88.0        241.4         46.2  ok
link[0].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        378.3         60.8        225.5         34.2  ok
link[0].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        288.7         96.2        156.0         46.2  ok
link[1].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        375.9         64.7        220.1         34.4  ok
link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        210.3         38.0        118.3         19.7  ok
link[2].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        376.9         55.9        225.6         33.1  ok
link[2].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        198.2         32.7        110.8         17.3  ok
link[3].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        384.9         57.0        228.0         32.4  ok
link[3].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        216.4         33.4        121.7         18.0  ok
======================================================  ====  ===========  ===========  ===========  ===========  =======
