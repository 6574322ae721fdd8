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
count (48 bits)                                           48        479.3        174.9        273.5         89.0  ok
link[0].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        362.2         55.0        213.8         31.0  ok
link[0].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        223.7         37.4        126.2         20.2  ok
link[1].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        373.3         64.0        222.3         35.7  ok
link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        224.5         37.3        125.5         19.1  ok
link[2].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        366.8         54.9        216.7         31.6  ok
link[2].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        210.4         34.3        117.7         18.0  ok
link[3].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        378.3         55.8        224.8         32.1  ok
link[3].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        231.4         36.5        131.0         19.5  ok
======================================================  ====  ===========  ===========  ===========  ===========  =======
