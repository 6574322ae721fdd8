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
count (48 bits)                                           48        397.6        117.8        230.0         62.1  ok
link[0].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        343.0         50.3        202.4         28.8  ok
link[0].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        217.7         33.5        122.3         17.7  ok
link[1].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        348.8         52.2        206.0         29.8  ok
link[1].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        213.6         36.6        118.9         18.5  ok
link[2].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        329.0         45.6        195.0         26.2  ok
link[2].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        211.3         37.3        117.9         19.7  ok
link[3].u_lane_link.u_elastic_buffer.u_read_gray_sync      4        360.4         61.6        209.5         33.5  ok
link[3].u_lane_link.u_elastic_buffer.u_write_gray_sync     4        223.2         38.3        126.5         21.0  ok
======================================================  ====  ===========  ===========  ===========  ===========  =======
