Woldgate-TAP hand-off views
===========================

The views were written from the layout in build folder ``flow`` at commit
``856954b2ce201914e94d46c71e581073e90182e0``. The working tree was not clean, 4 paths differ from the commit.

.. code-block:: text

    M runs/layout.png
    M runs/layout_small.png
    M runs/signoff.csv
    M runs/units.png

All 45 stage inputs that the build folder records match the working tree.

============================  ===========  ================================================================
file                          bytes        sha256
============================  ===========  ================================================================
woldgate_tap.gds              182,748,790  bcff70d0bb307c9fc10839bcd9ec02ec8e9e1dae6d54327a4c66e6c240e3bde4
woldgate_tap.lef                6,537,695  567f951c1c9611741eacbb923d3f2822b774873921c15d6630057eb7c8a4c57d
woldgate_tap.spef             234,303,690  e4d97669bc26c5714715d0c7167e69dd8a822134cc9282d9aed7129bcde57503
woldgate_tap.v                 25,231,277  2a400ea8af34dbfafe179eb5285e5a3eae7e7a6e16991737953e5832d0f9a7ad
woldgate_tap_fast.lib           1,264,672  8a65d418ec85364eb650f0f82496be3fc27139cc448997075b3a90a14ad7eb14
woldgate_tap_func.sdc             216,449  8cf0538cf02976317cdb8026df924e0bbe36885ad969e5237f7912283052abf6
woldgate_tap_gray.rst               2,098  11e78e6d1917fa2f23e209a01e8676dc774889b3e365527debfc0040a5d76ea1
woldgate_tap_scan_chains.rst        1,750  be1ae18a31cca160032bc7c680504eda2df0303bb8e6cd8a06bed3b57417dd2d
woldgate_tap_shift.sdc          2,272,557  c4dc7aa02b13c942df5fa69beb2a81223b65e6a525dfb135720af6edf0e841af
woldgate_tap_slow.lib           1,252,719  e5c5504616264bc811fdc73d7165c3e0747dcb035799ffa0e471341667e52c5e
============================  ===========  ================================================================
