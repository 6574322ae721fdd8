Woldgate-TAP hand-off views
===========================

The views were written from the layout in build folder ``flow`` at commit
``ff11f4370f98a3e696bda1ef0207d8657cf92cc8``. The working tree was clean.

All 147 stage inputs that the build folder records match the working tree.

============================  ===========  ================================================================
file                          bytes        sha256
============================  ===========  ================================================================
woldgate_tap.gds              183,464,344  d7f3de4c78352e824b40be8155321e6d6d2036fd4fdd597efca662fdfcc44d32
woldgate_tap.lef                5,993,234  39c4072bbb11135bfcf7587ecc4afeec6b10155d214da8dfd089b3c61a0f7f29
woldgate_tap.spef             238,069,658  0c4321507d943b0aa91aab7bd80343e1b62c41dfd068309e71ecec53ae2b97d1
woldgate_tap.v                 25,012,623  b700c75feea6d170d2f1902bc4a73c33d30fdee03e2500a1cdc64a85899d04a1
woldgate_tap_fast.lib           1,270,410  ec158539f3ac2f015a4b0853641fa17db61cc199b1d6a60cee5e7a979833955f
woldgate_tap_func.sdc             201,869  2d8fd4c6652a46ecb914fcc37db3d0e2419958a6ca22d4c7dbab39dbb18f8fb0
woldgate_tap_gray.rst               2,098  4ba6f3d97c84eb5810e0a2610e2b0a5d2f606d4f3efe52176e2ddf602bbfd863
woldgate_tap_scan_chains.rst        1,760  e8c3cc11cb6fd6195b9a974447b16f2db224f0373b06168ba4030aca146a8d95
woldgate_tap_shift.sdc          2,284,137  87b4a4ee869591635aa211632566c2697920662e4958a289b40d0bcd4ca91504
woldgate_tap_slow.lib           1,257,376  0e0e11458e27611f4ec7a73e2f415047c5d6798f469216ad23eeebf1951a7cea
============================  ===========  ================================================================
