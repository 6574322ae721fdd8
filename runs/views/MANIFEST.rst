Woldgate-TAP hand-off views
===========================

The views were written from the layout in build folder ``flow`` at commit
``4977b368e7f580125c72a0a480e4a15d9b8f16a7``. The working tree was not clean, 4 paths differ from the commit.

.. code-block:: text

    M runs/layout.png
    M runs/layout_small.png
    M runs/signoff.csv
    M runs/units.png

All 44 stage inputs that the build folder records match the working tree.

============================  ===========  ================================================================
file                          bytes        sha256
============================  ===========  ================================================================
woldgate_tap.gds              186,093,422  801753903f13a435e536b047044a905f87c699bd2b4d31d74b4b3fa1cd563f20
woldgate_tap.lef                6,316,885  85f202598c8fead303a9754631073acb2a677324aff88a78875f2bf68f5373fc
woldgate_tap.spef             237,195,733  fb5c5a7bcde2ecacf3f79ecbccba335a6ad517c4ebd64b744b378c72f9f769ae
woldgate_tap.v                 25,813,674  350427d38ab39008908d82195560df818f00f7b71337ee506821d832cd1d2d74
woldgate_tap_fast.lib           1,238,844  85fd120f192e57e8d82ea8f05565b2e8a93a560733a217dffc54fee719e1b003
woldgate_tap_func.sdc             213,823  7368cb9094337fa21a39783eb923048140f14a85f594ccf7f37c0c44ffeff9fc
woldgate_tap_gray.rst               2,098  7e42e50d6f360080b6ffbd56e1184db2e2c4f2ab74759b86a81423a20872a4f0
woldgate_tap_scan_chains.rst        1,750  e24483cb2ef713f2adaea02c2d98fd114a7f92defc3e4e80575c7e8a934c0a09
woldgate_tap_shift.sdc          2,275,149  d38089ec7e4eddc39e5d214b9f22a15fcbc1daa42ced170d8703fa819adfeb4e
woldgate_tap_slow.lib           1,282,107  70cfd2e399e20ad724b066e4aa5f21fdc2b486b8b4869f882d90fd8fa6b0d8e4
============================  ===========  ================================================================
