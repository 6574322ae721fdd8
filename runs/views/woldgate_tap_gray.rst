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
count (48 bits)                                           48        375.5         59.3        226.4         34.7  ok
link[0].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        369.2         74.1        216.6         40.4  ok
link[0].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        215.7         35.4        123.3         19.4  ok
link[1].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        369.9         57.1        218.7         32.0  ok
link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        211.0         39.4        117.2         20.3  ok
link[2].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        378.3         64.9        224.9         38.5  ok
link[2].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        216.0         34.2        124.0         18.8  ok
link[3].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        364.3         75.8        216.2         41.2  ok
link[3].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        229.0         38.4        132.4         21.6  ok
======================================================  ====  ===========  ===========  ===========  ===========  =======
