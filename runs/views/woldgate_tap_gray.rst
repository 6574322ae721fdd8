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
count (48 bits)                                           48        390.7         66.9        234.9         38.9  ok
link[0].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        406.0         77.5        235.7         39.5  ok
link[0].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        227.5         41.5        130.9         22.7  ok
link[1].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        393.0         60.6        234.4         34.9  ok
link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        213.2         35.7        120.7         19.5  ok
link[2].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        392.6         59.2        234.2         34.5  ok
link[2].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        203.0         34.1        113.1         17.6  ok
link[3].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        393.2         66.7        233.3         39.4  ok
link[3].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        232.4         39.6        134.7         21.7  ok
======================================================  ====  ===========  ===========  ===========  ===========  =======
