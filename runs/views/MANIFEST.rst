Woldgate-TAP hand-off views
===========================

The views were written from the layout in build folder ``flow`` at commit
``4a8dba1b3491a4ed00b76ae7896cf5fa16e82d05``. The working tree was not clean, 4 paths differ from the commit.

.. code-block:: text

    M runs/layout.png
    M runs/layout_small.png
    M runs/signoff.csv
    M runs/units.png

All 46 stage inputs that the build folder records match the working tree.

============================  ===========  ================================================================
file                          bytes        sha256
============================  ===========  ================================================================
woldgate_tap.gds              184,630,790  398eafa1c4a19830302e8b6a0a6d8044c1ff66addc1a73ae04e11c71775f8649
woldgate_tap.lef                6,870,901  9869ab5245f2c72411d1bf29be6102abac30c25ae840d50caea35ca9bc58d20e
woldgate_tap.spef             237,263,521  43c1c159d8d91447b7db268df9e26e21bf3a71df3c4606ae9a0e5862bbffb7ad
woldgate_tap.v                 25,520,290  a5f5f54c1ba131589eb92317dde85fa3320e2155a50920742b737104b7aef2c0
woldgate_tap_fast.lib           1,248,519  41365542af902d9a75a685482d59d1b9ef124173ef54a596f5d965a49c81eadf
woldgate_tap_func.sdc             216,481  87ce477d9b8c4c236d8e7096ae6cfc722883247f6429e37180134b83dcec7270
woldgate_tap_gray.rst               2,098  48ef53d29ffb3850799bc6ef342d3a7ed22453a2c9aec501e69054ab94040579
woldgate_tap_scan_chains.rst        1,730  84e58090dd54f1393e24e827ebce71bfef2db90c9b9de23b7f626116664c9e54
woldgate_tap_shift.sdc          2,289,093  a97a905eab8c98b0ddc25732d7ebd4fa793ff3fbd51d992fe1702d5056c34925
woldgate_tap_slow.lib           1,260,706  f557414bd4bfbad2f6a95fac8f2f5208be7656193e2981d390ed6be6a9491999
============================  ===========  ================================================================
