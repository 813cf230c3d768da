..
   ===========================================================================
   r08_energy_scale.rst : square of the energy scale in the whitening unit
   ===========================================================================

===========================================
Run r08: square of the energy scale moved
===========================================

After the placement of run r07 the worst path (−76.0 ps at SS) was the
10-bit square of the energy scale in the correlator bank, behind the wire
from the whitening unit:

.. code-block:: text

   9    7.7   41.1   59.1  235.2 v correlator_bank/place7209/Y (BUFx2_ASAP7_75t_L)
   1    6.5   82.6   42.0  894.2 ^ correlator_bank/_29118_/Y (NOR2x1_ASAP7_75t_L)
                                 -76.0   slack (VIOLATED)

The correlators use the scale only squared, so the whitening unit now
registers the square's upper 12 bits at edge 8, beside the scale's own
register, and the correlator bank registers them again at edge 9.
Latency and results are unchanged: the bench passed with 4.0 positions a
cycle and 23 cycles of block latency.

Run r08 took this RTL through global routing with the flow and floorplan
of run r07, at four threads. The table below compares the two runs.

================================  ===========  ===========
Figure                            Run r07      Run r08
================================  ===========  ===========
synthesized cells                 85,716       85,494
flops                             10,477       10,485
setup WNS after placement (ps)    −76.0        −4.3
setup TNS after placement (ps)    −558.9       −9.7
setup WNS after the tree (ps)     −34.8        −5.8
hold buffers of the tree stage    864          511
setup WNS, global routing (ps)    −33.2        −10.6
setup TNS, global routing (ps)    −399.7       −32.4
hold WNS at FF, global routing    8.0          8.0
================================  ===========  ===========

Run r08 was not routed in detail on this floorplan, which leaves the
register-file pins as in run r07, and its sign-off has not been run.
