Partition, second routed run: hold buffers on the broadcast inputs
==================================================================

Run ``part_route_second``, commit ``0ec4285``, sign-off from commit ``0775b5c``.

The first routed partition sat at 59.5% utilization against the 54% target,
and the top's longest broadcast path, from the east-end registers to
partitions 0 and 4, missed setup by 99 ps. Both came from one cause. The
partition's clock tree and global-route scripts set every input's minimum
delay to -5 ps for hold repair, whatever its budget, so that the two-corner
repair session would leave some margin for sign-off. Hold repair then put
three buffers on every ``xchg_in`` bit (about 110 ps at SS), and the timing
view passed them on to the top as a 79 ps setup arc at the pins.

::

   hold4710/Y (BUFx2_ASAP7_75t_R)    11.3  v     (FF, xchg_in[1029] to u_capture.bus[1029])
   hold4711/Y (BUFx2_ASAP7_75t_R)    11.4  v
   hold4712/Y (BUFx2_ASAP7_75t_R)    11.6  v
                                     54.7  slack (MET)

We took out the override and repair now works against each port's own
budget, with the 10 ps hold margin covering the reference register that the
two-corner session picks. The broadcast inputs get a minimum of 40 ps,
because every bit leaves a top register and passes at least one buffer (about
45 ps at FF) before any partition pin. Tile inputs keep a minimum of -35 ps,
because flat timing found the top's tree reaching some partitions 12 ps later
than their timing views show, and because repair read tile hold about 15 ps
better than sign-off. Electrical repair aims 10% under the slew limit, after a
first run left 16 scan-enable leaves at 322.6 ps against 320.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
cells, routed               19,346      16,754
hold buffers                3,951       1,361
utilization                 59.5%       55.1%
sign-off setup at SS        +15.1 ps    +22.1 ps
sign-off hold at FF         +6.5 ps     +2.2 ps
IR drop VDD / VSS           0.19%       0.15% / 0.18%
power on the workload       13.9 mW     12.1 mW
==========================  ==========  ==========

The whole sign-off run then gave SIGNOFF PASS, with 26 checks passed and
none pending (runs/excerpts/xru_part_signoff.txt). The partition's own
sign-off configuration holds ``xchg_in`` to the new 40 ps minimum. An
intermediate run with 800 ps outside on ``scan_in`` left 21 ps of hold
unrepairable on the scan inputs and was dropped, and ``scan_in`` keeps 600 ps.
