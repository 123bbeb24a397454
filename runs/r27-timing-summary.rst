Derated timing summary of layout r27
====================================

The derated timing summary (``make timing-summary``) was run on the final database of r27 with the SS, TT and FF parasitics that the sign-off command extracted from it, one layout-tool session on 2 threads for each mode and corner, and was set beside the report of the sign-off command's layout checks on the same layout.
Every endpoint meets setup and hold in both modes at every corner, and the 11,014 endpoints from or to a macro are estimates, because the macros' timing views are typical only.
The worst slack agrees with the sign-off slack check to within 0.13 ps in eleven of the twelve modes, corners and checks.
The twelfth is setup in ``func`` at FF, where both name the same endpoint (``s_axis_tdata[53]`` to ``u_frame_in.beat_entry[55]``) and the summary gives +177.5 ps against +178.4 ps, 0.97 ps lower, which is not yet explained.
On r23 the two had agreed to within 0.45 ps.

Excerpt of ``summary.txt`` (slack in ps):

.. code-block:: text

   mode   corner check group                      endpoints violating       WNS        TNS
   func   SS     setup every endpoint                 69908         0     +23.9        0.0
   func   SS     setup register to register           61045         0     +23.9        0.0
   func   SS     setup input to register                660         0     +31.3        0.0
   func   SS     setup register to output               163         0     +95.9        0.0
   func   SS     setup input to output                    0         0         -        0.0
   func   SS     setup from or to a macro             11014         0     +35.6        0.0
   func   SS     setup reset recovery and removal        90         0    +110.2        0.0
   func   SS     hold  every endpoint                 69857         0     +25.8        0.0
   func   SS     hold  register to register           61003         0     +25.8        0.0
   func   SS     hold  input to register                657         0     +32.4        0.0
   func   SS     hold  register to output               163         0     +71.3        0.0
   func   SS     hold  input to output                    0         0         -        0.0
   func   SS     hold  from or to a macro             11014         0     +65.2        0.0
   func   SS     hold  reset recovery and removal        84         0     +63.1        0.0
   ...
   func   TT     setup every endpoint                 69908         0    +127.9        0.0
   func   TT     setup from or to a macro             11014         0    +152.8        0.0
   func   TT     hold  every endpoint                 69857         0     +13.7        0.0
   func   TT     hold  from or to a macro             11014         0     +29.8        0.0
   func   FF     setup every endpoint                 69908         0    +177.5        0.0
   func   FF     setup from or to a macro             11014         0    +207.6        0.0
   func   FF     hold  every endpoint                 69857         0      +7.5        0.0
   func   FF     hold  from or to a macro             11014         0      +8.7        0.0
   shift  SS     setup every endpoint                 69905         0   +1040.3        0.0
   shift  SS     setup from or to a macro             11014         0   +1071.1        0.0
   shift  SS     hold  every endpoint                 69679         0     +25.8        0.0
   shift  SS     hold  from or to a macro             11014         0     +65.2        0.0
   shift  TT     setup every endpoint                 69905         0   +1321.1        0.0
   shift  TT     setup from or to a macro             11014         0   +1327.0        0.0
   shift  TT     hold  every endpoint                 69679         0     +13.7        0.0
   shift  TT     hold  from or to a macro             11014         0     +29.8        0.0
   shift  FF     setup every endpoint                 69905         0   +1471.9        0.0
   shift  FF     setup from or to a macro             11014         0   +1471.9        0.0
   shift  FF     hold  every endpoint                 69679         0      +7.5        0.0
   shift  FF     hold  from or to a macro             11014         0      +8.7        0.0

   Worst slack against the sign-off slack check of the same layout, ps
   mode   corner check      here  sign-off difference
   func   SS     setup     +23.9     +23.9      -0.02
   func   SS     hold      +25.8     +25.8      +0.00
   func   TT     setup    +127.9    +127.9      -0.04
   func   TT     hold      +13.7     +13.7      -0.01
   func   FF     setup    +177.5    +178.4      -0.97
   func   FF     hold       +7.5      +7.5      +0.02
   shift  SS     setup   +1040.3   +1040.2      +0.09
   shift  SS     hold      +25.8     +25.8      +0.00
   shift  TT     setup   +1321.1   +1321.0      +0.13
   shift  TT     hold      +13.7     +13.7      -0.01
   shift  FF     setup   +1471.9   +1471.8      +0.05
   shift  FF     hold       +7.5      +7.5      +0.02

   func FF setup, input to register
       +177.5  s_axis_tdata[53]  ->  u_frame_in.beat_entry[55]$_DFF_P_/D
       +177.8  s_axis_tdata[48]  ->  u_frame_in.beat_entry[13]$_DFF_P_/D
