Woldgate-TAP hand-off views
===========================

The views were written from the layout in build folder ``flow`` at commit
``568894ac9b9839db366fc32f869acb1639aca4c7``. The working tree was clean.

All 46 stage inputs that the build folder records match the working tree.

============================  ===========  ================================================================
file                          bytes        sha256
============================  ===========  ================================================================
woldgate_tap.gds              184,645,970  58a1811422afb65d74820a2905c3c9e2810db1419fd464592eeffb07db8a9325
woldgate_tap.lef                6,870,989  6ecea8ac7b7e052853d4d6d3aa5ab71494109740ecde6ac242af4fe81e058644
woldgate_tap.spef             237,263,529  86e0f87fa3f2d92011e17db23bfe9d2dc731626ec11313556ee9f0947c20e6d6
woldgate_tap.v                 25,520,292  7ddec8788b914363cb966a557fdebf64feaca71d6415fbfd8c068249784a0836
woldgate_tap_fast.lib           1,248,519  41365542af902d9a75a685482d59d1b9ef124173ef54a596f5d965a49c81eadf
woldgate_tap_func.sdc             216,481  87ce477d9b8c4c236d8e7096ae6cfc722883247f6429e37180134b83dcec7270
woldgate_tap_gray.rst               2,098  48ef53d29ffb3850799bc6ef342d3a7ed22453a2c9aec501e69054ab94040579
woldgate_tap_scan_chains.rst        1,730  84e58090dd54f1393e24e827ebce71bfef2db90c9b9de23b7f626116664c9e54
woldgate_tap_shift.sdc          2,289,093  a97a905eab8c98b0ddc25732d7ebd4fa793ff3fbd51d992fe1702d5056c34925
woldgate_tap_slow.lib           1,260,706  f557414bd4bfbad2f6a95fac8f2f5208be7656193e2981d390ed6be6a9491999
============================  ===========  ================================================================
