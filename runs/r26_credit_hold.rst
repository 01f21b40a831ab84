.. ============================================================================
.. r26_credit_hold.rst : the credit's hold taken inside the partition
.. ============================================================================

==========================================================
r26 the credit's hold taken inside the partition (df8a7f3)
==========================================================

1 Cause
=======

Run r25 missed setup at the top by 10.8 ps at SS on the wgt<g>_credit
inputs into the partitions (record r25, section 4). On r25's final
databases, one corner loaded a session, the path reads as follows.

* At FF in the functional mode the credit pins keep +70.4 to +77.6 ps of
  hold, and at SS +124.8 to +132.8 ps, so the functional mode needs none
  of the 7 buffers on each credit net.
* In the shift mode at FF they keep +35.5 ps (u_part0) and +42.6 ps
  (u_part3). The scan clock reaches the partitions' clock pins at 384 to
  391 ps, and the ports count from a register at 458 ps; the partition's
  view asks 88 ps of hold at the pin. All 7 buffers came from the top's
  shift-mode stage (none in the tree database, all in the shift-mode
  database), whose port margin is 60 ps. Without them the shift-mode hold
  at FF would read about -28 ps.
* Inside the partition, against its own budget (earliest arrival at the
  mean clock arrival), the credit's hold slack at FF is 12.4 ps into
  u_egress.skid_read, 22.2 ps into skid_write, 22.7 and 26.0 ps into the
  two skid_count bits, and 37 to 83 ps into the 64 wgt_data registers.
  Those skid registers have 216 to 270 ps of setup slack at SS. The
  pin's setup in the view (147 ps at SS) comes from the wgt_data
  registers (worst slack 72.3 ps, wgt_data[12]).

The view's hold on the pin is thus set by the skid registers, which have
setup to spare, and the top pays for it on the one net that also carries
the pin's setup path. Commit df8a7f3 gives wgt_credit an earliest arrival
45 ps before the mean in the partition's constraints, so that the
partition pads those paths itself.

2 Run
=====

``RECORD=1 make signoff THREADS=12`` of df8a7f3 in a clean clone started at
10:16 on the machine's clock. The partition's placement database came out
byte for byte as r25's. Its tree stage added 1,324 hold buffers (r25
1,320), and its route stage 96 more. The new buffers on the credit went
in front of the port buffer:

::

    r25, global route:  wgt_credit -> wire5792 -> (5 loads)
    r26, tree stage:    wgt_credit -> hold9293 -> wire5792 -> (5 loads)
    r26, global route:  wgt_credit -> hold9967 -> hold10059 -> hold9293 -> wire5792

repair_timing -hold buffers a path at the first driver along it whose loads
miss hold, and takes all of that driver's missing loads together. At -45
ps all five loads of the port's nets missed, so the delay went in front of
all of them, the pin's setup paths included. Setup at the partition's
global route read +2.8 ps against the margin of 18 ps (r25 +18.6 ps),
worst on u_egress.g_skid[0]'s clock-gate enable (r25 +69.7 ps) and on
wgt_data[31] (r25 +40.4 ps, now +3.5 ps). The view's setup on the pin would
have grown by about as much as the top's buffers would have shrunk. The run
was stopped in the partition's ECO stage at 11:05.

3 Trial of a guard
==================

flow/hold_guard.tcl sets dont_touch on a listed port's nets, from the port
through single-load buffers to the first fan-out, for the length of each
hold repair, so that the resizer pads further down. On r25's tree database
of the partition, with an earliest arrival of -40 ps and the guard on
wgt_credit (3 threads, placement parasitics):

=====================================  ==============  ==============
Figure                                 before repair   after repair
=====================================  ==============  ==============
hold slack into skid_read (FF)         -2.7 ps         +20.6 ps
hold slack into skid_write (FF)        +5.8 ps         +16.5 ps
hold slack into skid_count[1] (FF)     +9.5 ps         +16.1 ps
hold slack into skid_count[0] (FF)     +12.0 ps        +12.0 ps
worst wgt_data setup slack (SS)        +32.7 ps        +34.0 ps
=====================================  ==============  ==============

Repair added 4 buffers, on the skid branches (one of them between the
inverter _47992_ and the skid_count[1] logic), and none on the port's
nets. On r25's routed database the deliver condition's own input into
the wgt_data enables (_48007_ from _47940_) keeps 56 ps of hold against
the mean at FF: with an earliest arrival of -45 ps and the margin of 12 ps
it would just miss and take the wgt_data setup path into the skid
branches' buffer. Commit e80a994 takes the guard and an earliest arrival
of -35 ps; run r27 builds it.
