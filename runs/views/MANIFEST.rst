Woldgate-TAP hand-off views
===========================

The views were written from the layout in build folder ``flow`` at commit
``71f51bef2123f727cda8c9f49e9658392a3716d4``. The working tree was not clean, 1 paths differ from the commit.

.. code-block:: text

    M runs/signoff.csv

All 46 stage inputs that the build folder records match the working tree.

============================  ===========  ================================================================
file                          bytes        sha256
============================  ===========  ================================================================
woldgate_tap.gds              183,450,072  4881fd03286b1fda69f984fdea2ad026e81385cf20b33d3ffbe5fcc1c7442ae1
woldgate_tap.lef                5,992,644  8ee596d0f82eaa89471bc36286a900e41bb50e79609d2bbaf816a2855ab1cfae
woldgate_tap.spef             238,041,815  2653f6280b9ccd7a607d4de55edfc4956329c5ecefde020771a738515d9be269
woldgate_tap.v                 25,012,151  22a2047e4dbcfea5f4d70b762e72e67822456135cea9035969c2e96c69aaa226
woldgate_tap_fast.lib           1,270,502  dc1a733dea304cf1c3d3b0989c31fac4ffdb5402a2e38ea1bd3a7981a3dc7326
woldgate_tap_func.sdc             201,869  2d8fd4c6652a46ecb914fcc37db3d0e2419958a6ca22d4c7dbab39dbb18f8fb0
woldgate_tap_gray.rst               2,098  4ba6f3d97c84eb5810e0a2610e2b0a5d2f606d4f3efe52176e2ddf602bbfd863
woldgate_tap_scan_chains.rst        1,760  e8c3cc11cb6fd6195b9a974447b16f2db224f0373b06168ba4030aca146a8d95
woldgate_tap_shift.sdc          2,276,361  c4a3e13d729c6b0cc133d3bfed8d967663ccd2164ba5aadf394f79cdd038617f
woldgate_tap_slow.lib           1,257,252  946056fd9d8f997d2a96bf6f57f6ed6bc661b1f5dd3673375d5b9d450922be00
============================  ===========  ================================================================
