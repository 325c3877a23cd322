Trial of the ECO stage
======================

The routed bank met setup and hold at both corners on its extracted parasitics,
so the ECO stage found nothing to repair and wrote the routed database on
unchanged:

::

    eco: setup WNS 33.6 ps, hold WNS 5.6 ps, 0 limits broken
    eco: nothing to repair

Its repair branch was tried once on a copy in a scratch folder, forced on and with
a hold target of 12 ps in place of 6 ps, to see that a round of repair, placement
and routing closes on the routed bank:

::

    [INFO RSZ-0032] Inserted 861 hold buffers.
    eco: 1722 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 wiring faults

=====================  ==============  ==============
Routed bank            as routed       after the trial
=====================  ==============  ==============
cells                  19,537          20,398
setup WNS, SS          +33.6 ps        +33.7 ps
hold WNS, FF           +5.6 ps         +12.1 ps
router markers         0               0
=====================  ==============  ==============

The trial's database was not signed off and is not the bank's layout.
