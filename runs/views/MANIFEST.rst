Woldgate-TAP hand-off views
===========================

The views were written from the layout in build folder ``flow`` at commit
``be47532c5ee37d73de58058795db1e65e4772a3b``. The working tree was clean.

All 44 stage inputs that the build folder records match the working tree.

============================  ===========  ================================================================
file                          bytes        sha256
============================  ===========  ================================================================
woldgate_tap.gds              199,385,738  0437b4f20b72a0526c84bad1856670c251d88a8b759756dbf5186aaceab38673
woldgate_tap.lef                6,313,447  b13572cecad0db160c45f485f8ac122beeaba5e8d9ed5aee19e1daca058e5a53
woldgate_tap.spef             257,297,790  804c2742bc84608e5a33ab83991027fedca86f76b5f8b130427b031e673532aa
woldgate_tap.v                 27,060,772  9609868ff1bb1086c11198903e5613021d386a3a99d7a2edc99c8e85973dd529
woldgate_tap_fast.lib           1,231,335  7f28f92584ee7e7c3904ded391165cbaf6c1ccdd5ec1f8853b03dd08e52e0755
woldgate_tap_func.sdc             214,237  6bc4ca1ba4ac4e4091a8d047a97eb5c21769e3fe0643da9204eab42ad3d0daaf
woldgate_tap_gray.rst               2,098  0e073b4e8e0d64aeda244e406ba4811b8e96b228385ded279b75385c4968de90
woldgate_tap_scan_chains.rst        1,750  f3d4e352afad15ce3c5ed657fd9e7f7a913fd91b3aa3eb971a66ef793ff34c54
woldgate_tap_shift.sdc          2,258,085  9b0c9cbd836b927523ee3ef5a26cae548b55acb3066726cf488edf82782436fe
woldgate_tap_slow.lib           1,266,363  27e4e63f83e1b9bec922c4a85eb126ab0aaffbda645e51e9d52b764d12a12863
============================  ===========  ================================================================
