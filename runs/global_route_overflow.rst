==============================================================================
Global-route overflow at the bank channels and the keep-out
==============================================================================

1 Failure
=========

The global route of the third synthesis (162,259 cells) ended with
overflow against the adjusted capacity. The router gave up once every
overflowing gcell edge still had free tracks, and the stage did not stop,
so ``flow/global_route.tcl`` now fails on any overflow left in the final
table. The runs below were judged at the first global route.

::

   [INFO GRT-9010] 77 gcell edges exceed the adjusted capacity by 117 tracks; all have free tracks.
   Total          9329803       2195049           23.53%             5 /  4 / 117
   [INFO GRT-9011] Tightest area (251.9, 134.5) (254.2, 136.8) um: 108% of what detailed routing can fill

2 Diagnosis and fixes
=====================

The first tightest area lay inside the keep-out, where only M6 and M7 are
open. Those layers now keep their whole capacity over the keep-out, since
no pin needs access there. The tightest area then moved to the mouth of
the channel between banks 0 and 1 of the delay buffer, whose 15.12 um
channel takes the pins of two banks and also held logic. Lower layer
adjustments (0.3 on M2, 0.2 on M3, 0.15 above, from 0.35, 0.25 and 0.2)
did not move it. The channel was widened to 20.52 um and covered by a soft
placement blockage, which keeps logic out but lets repair place buffers.

The overflow then gathered in the gcell column on the west edge of the
keep-out, where the horizontal layers below M6 are cut in part and the
splicer's cells sat against the edge. A soft placement blockage 2.16 um
wide now rings the keep-out, and M6 and M7 keep their whole capacity over
the ring too. The last overflow lay at the mouth of the bank channel, which
the soft blockage now covers for 10.8 um below the banks, and the layer
adjustments came down to 0.25 on M2, 0.15 on M3 and 0.1 above. The global
route then ended without overflow before and after its repair.

3 Figures
=========

The table gives the overflow after the first global route of each trial.

==========================================  ========  ==========================
Trial                                       Overflow  Tightest area (um)
==========================================  ========  ==========================
Adjustments 0.35, 0.25, 0.2                 15        (100.3, 104.9), keep-out
Full M6 and M7 capacity over the keep-out   117       (251.9, 134.5), channel
Adjustments 0.3, 0.2, 0.15                  102       (251.9, 134.5), channel
Channel 20.52 um with soft blockage         52        (157.3, 155.0)
Ring of 2.16 um around the keep-out         23        (234.8, 120.8), channel mouth
Full M6 and M7 capacity over the ring       9         (234.8, 120.8), channel mouth
Blockage over the mouth, 2.16 um store gap  1         (255.9, 123.1), east of mouth
Adjustments 0.25, 0.15, 0.1                 0         -
==========================================  ========  ==========================

The first row was not checked by the stage, which passed it on. Rows 2
and 3, rows 5 and 6, and rows 7 and 8 share a placement and tree, and the
other rows start from a new placement, so part of their change is the
placement's own.
