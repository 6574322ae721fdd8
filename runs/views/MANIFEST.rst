Woldgate-TAP hand-off views
===========================

The views were written from the layout in build folder ``flow`` at commit
``56f544cdeac79f71801adeb27fb30376d7de43da``. The working tree was not clean, 1 paths differ from the commit.

.. code-block:: text

    M runs/signoff.csv

All 45 stage inputs that the build folder records match the working tree.

============================  ===========  ================================================================
file                          bytes        sha256
============================  ===========  ================================================================
woldgate_tap.gds              180,473,170  098bd80df6f299b76484b05d350755d6dafd46cba04cb65e2bd0038a00da29cc
woldgate_tap.lef                6,366,812  aa5c8d06b5c01b90bfb5bd7d614c492c3cc344204f7a0334a2b0b960be5330e2
woldgate_tap.spef             233,486,668  7677ab74d5f809a8734fc2b34db81cccc19ef1f4154f252a016b5770387adabc
woldgate_tap.v                 24,692,540  31837d8cfd5b87635bc47364d7c720d5877faa5bef477928aeb5ce13b6d9ea57
woldgate_tap_fast.lib           1,264,639  0a4638949da7e3d20a9cca6900315ff3696155ec1e1e2fb234b98ade0c65d890
woldgate_tap_func.sdc             213,545  1729ef36415bc126c45728b16a834690ce6a36502a8f3a11cc326de68a9a8cd8
woldgate_tap_gray.rst               2,098  67fec478adfb478729522826f3dc0dfc9597f82ce2d85c70cdde6cc0eea548be
woldgate_tap_scan_chains.rst        1,750  0489cc010126746d5e1891081723ad09b09984dff1bd8bb2ad3ed912205175fe
woldgate_tap_shift.sdc          2,273,421  65433c3e25c24fbe9dc1c405b82d7bc76ac893a3978ae37e5aee898adad1ffbd
woldgate_tap_slow.lib           1,275,242  1edacec51cb4652a9429fee926aadb106c62fc1ec817b8696195f228c436a96b
============================  ===========  ================================================================
