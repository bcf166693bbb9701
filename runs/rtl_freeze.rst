RTL freeze
==========

The RTL is frozen at commit ``357e585``, the last commit that touched
``rtl/``. The first full pass of both levels to routing, GDS and sign-off
called for no further RTL change: every fix since then was in the
constraints, the flow or the sign-off configuration. From here on, an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason.

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
``ALIGN_DEPTH``                            12
partition cells, synthesized               12,977 (5,725 flops)
partition cells, routed                    16,754
partition outline                          137.43 x 45.90 um (6,308 um2),
                                           core 135.27 x 43.74 um
partition utilization, routed              55.1% (flow), 55.5% (own check)
top cells, synthesized                     17,806 (5,043 flops)
top cells, routed                          72,574
unit outline                               650 x 250 um, 162,500 um2
unit cells, routed                         206,606
=========================================  ==================================

The partition outline comes from its synthesized area at 54% utilization with
6% kept for repair, widened to 3:1 by the 1,621 pins of its south edge. The
unit outline comes from four partition columns with 8 um channels, the west
end and the east end, and two partition rows around the spine, rounded up to
the 50 um bump pitch (plan, Measured sizes). The routed figures come from
commits ``0ec4285`` (partition) and ``733a9eb`` (top).
