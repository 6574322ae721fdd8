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
count (48 bits)                                           48        437.7        114.7        254.5         60.3  ok
link[0].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        380.2         55.9        226.4         33.7  ok
link[0].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        290.4         93.2        158.6         44.4  ok
link[1].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        392.3         83.2        229.3         45.1  ok
link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        221.4         38.3        123.5         19.8  ok
link[2].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        383.5         61.5        228.9         34.8  ok
link[2].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        207.7         33.3        115.8         17.4  ok
link[3].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        388.2         62.7        231.3         35.7  ok
link[3].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        253.4         37.3        145.9         20.7  ok
======================================================  ====  ===========  ===========  ===========  ===========  =======
