Correlation of the layout's timing with sign-off (run corr_1)
=============================================================

The layout's timer and sign-off's are compared end by end on one final
database: every end's worst slack at SS setup and FF hold, in both sign-off
modes (``func``, ``shift``), the layout's figure minus sign-off's, grouped by
the class of the path (``scripts/correlate.py``, by the start and end of each
sign-off path). ``make correlate-part`` and ``make correlate-top`` time the
final database in the router with the flow's own session (both corners
loaded, the flow's libraries and parasitics, the constraints in the sign-off
mode) and compare with the slack lines of a sign-off run of the same
database. The check fails on a missing list, an unparsed line or a class
with ends on one side only; a class more than 3 ps off reads "over".
``make correlate-selftest``, a CI step, sees it fail on a missing folder and
on an unparsed slack line.

Before: release 1.0
-------------------

Release 1.0's layouts (commit 1447138) with release 1.0's timing: the
router's own extraction and its timer as it comes.

.. code-block:: text

   make correlate-part CORR_SPEF=extract PNR_TIMER_TCL=tools/pnr_timer_stock.tcl \
       CORR_PART_DB=<release 1.0 build>/part/final/dmp_part.odb CORR_PART_TIMING=<release 1.0 sign-off>/dmp_part/timing
   make correlate-top (the same, with CORR_TOP_DB, PART_VIEW_DIR and CORR_TOP_TIMING of release 1.0)

Two causes were found, each by timing the same database a second time with
one difference taken away:

* Extraction. On the same partition layout the router's extraction read 14%
  more wire capacitance (median by net) and 2% less resistance than
  sign-off's extractor. Via resistances were set in both (the platform's
  values), so they were not the cause. None of the router's extraction
  settings matched net by net (tools notes). With sign-off's parasitics read
  into the same session, the partition's register-file pins came from
  -9.1 to -1.5 ps at SS setup and the ``cr_`` inputs from -7.6 to -1.3 ps.
* Timer. The router's timer treats the inputs of a gate that carry one
  signal as switching together; sign-off times them one by one. With that
  set as sign-off's (``PNR_TIMER_TCL``) and sign-off's parasitics, every
  register class came within 1 ps at both levels.

What remains is the port classes: both timers take a port budget's
reference register differently (specification, Budgets, Layout hold
margins). That difference is a property of the two timers and is not
removed; the flow's mode of the constraints offsets each port class by it.

Partition, before
~~~~~~~~~~~~~~~~~

===== ===== ====== ================================ ==== ============= ================= ============== ============== ================= =================== ===========
mode  check corner class                            ends only sign-off largest diff (ps) range (ps)     mean diff (ps) worst layout (ps) worst sign-off (ps) within 3 ps
===== ===== ====== ================================ ==== ============= ================= ============== ============== ================= =================== ===========
func  setup SS     cr_ inputs                       106  0             -7.6              -7.6 to -2.7   -4.8           +208.1            +214.5              over       
func  setup SS     dec_ outputs                     227  0             -24.4             -24.4 to -20.6 -22.1          +250.4            +273.6              over       
func  setup SS     ring ports                       102  0             -17.2             -17.2 to +1.9  -7.0           +4829.8           +4845.6             over       
func  setup SS     scan inputs                      9    0             +3.4              -3.4 to +3.4   -0.7           +322.7            +325.4              over       
func  setup SS     scan outputs                     9    0             -26.9             -26.9 to -1.8  -19.3          +210.3            +226.7              over       
func  setup SS     scan hops                        6966 0             -6.1              -6.1 to +3.3   -1.3           +718.6            +720.8              over       
func  setup SS     register-file pins               1120 0             -9.1              -9.1 to +0.7   -3.7           +275.6            +279.3              over       
func  setup SS     resets                           2    0             -5.0              -5.0 to -3.2   -4.1           +316.5            +321.5              over       
func  setup SS     internal register paths          6764 0             -43.8             -43.8 to +1.6  -9.2           +54.9             +61.6               over       
func  setup SS     ends only in the layout's timing 0    0                                                                                                              
func  hold  FF     cr_ inputs                       75   0             +4.5              +1.2 to +4.5   +3.8           +18.6             +15.1               over       
func  hold  FF     dec_ outputs                     227  0             -15.9             -15.9 to -14.4 -15.3          +30.4             +46.3               over       
func  hold  FF     ring ports                       91   0             -3.6              -3.6 to +2.4   +0.2           +13.8             +13.7               over       
func  hold  FF     scan inputs                      9    0             -4.0              -4.0 to +3.8   +1.1           +13.9             +13.2               over       
func  hold  FF     scan outputs                     9    0             -18.1             -18.1 to -0.2  -13.6          +35.5             +51.6               over       
func  hold  FF     scan hops                        6966 0             +2.5              -1.8 to +2.5   +0.5           +10.6             +10.5               pass       
func  hold  FF     register-file pins               1120 0             +4.3              -2.8 to +4.3   +1.5           +21.4             +19.6               over       
func  hold  FF     resets                           2    0             +4.2              +1.5 to +4.2   +2.9           +15.1             +13.6               over       
func  hold  FF     internal register paths          6802 0             -10.7             -10.7 to +4.0  +0.3           +14.4             +13.6               over       
func  hold  FF     ends only in the layout's timing 0    0                                                                                                              
shift setup SS     cr_ inputs                       106  0             -7.6              -7.6 to -2.7   -4.8           +9238.4           +9244.8             over       
shift setup SS     dec_ outputs                     227  0             -24.4             -24.4 to -20.6 -22.1          +9280.7           +9303.9             over       
shift setup SS     ring ports                       102  0             -17.2             -17.2 to +1.9  -7.0           +4829.8           +4845.6             over       
shift setup SS     scan inputs                      9    0             +3.4              -3.4 to +3.4   -0.7           +4803.0           +4805.7             over       
shift setup SS     scan outputs                     9    0             -26.9             -26.9 to -1.8  -19.3          +4690.6           +4707.0             over       
shift setup SS     scan hops                        6966 0             -6.1              -6.1 to +3.3   -1.3           +9748.9           +9751.1             over       
shift setup SS     register-file pins               1120 0             -9.1              -9.1 to +0.7   -3.7           +9305.9           +9309.6             over       
shift setup SS     resets                           2    0             -5.0              -5.0 to -3.2   -4.1           +5353.3           +5356.5             over       
shift setup SS     internal register paths          6764 0             -43.8             -43.8 to +1.6  -9.2           +810.0            +812.3              over       
shift setup SS     ends only in the layout's timing 0    0                                                                                                              
shift hold  FF     cr_ inputs                       75   0             +4.5              +1.2 to +4.5   +3.8           +18.6             +15.1               over       
shift hold  FF     dec_ outputs                     227  0             -15.9             -15.9 to -14.4 -15.3          +30.4             +46.3               over       
shift hold  FF     ring ports                       91   0             -3.6              -3.6 to +2.4   +0.2           +13.8             +13.7               over       
shift hold  FF     scan inputs                      9    0             -4.0              -4.0 to +3.8   +1.1           +13.9             +13.2               over       
shift hold  FF     scan outputs                     9    0             -18.1             -18.1 to -0.2  -13.6          +35.5             +51.6               over       
shift hold  FF     scan hops                        6966 0             +2.5              -1.8 to +2.5   +0.5           +10.6             +10.5               pass       
shift hold  FF     register-file pins               1120 0             +4.3              -2.8 to +4.3   +1.5           +21.4             +19.6               over       
shift hold  FF     resets                           2    0             +4.2              +1.5 to +4.2   +2.9           +15.1             +13.6               over       
shift hold  FF     internal register paths          6802 0             -10.7             -10.7 to +4.0  +0.3           +14.4             +13.6               over       
shift hold  FF     ends only in the layout's timing 0    0                                                                                                              
===== ===== ====== ================================ ==== ============= ================= ============== ============== ================= =================== ===========

Top, before
~~~~~~~~~~~

===== ===== ====== ================================ ==== ============= ================= =============== ============== ================= =================== ===========
mode  check corner class                            ends only sign-off largest diff (ps) range (ps)      mean diff (ps) worst layout (ps) worst sign-off (ps) within 3 ps
===== ===== ====== ================================ ==== ============= ================= =============== ============== ================= =================== ===========
func  setup SS     cr_ inputs                       536  0             +11.6             -6.1 to +11.6   +1.5           +161.2            +165.0              over       
func  setup SS     dec_ outputs                     1808 0             -76.3             -76.3 to -14.8  -57.9          +166.5            +238.6              over       
func  setup SS     ring ports                       66   0             -73.3             -73.3 to +2.1   -39.9          +4307.5           +4347.3             over       
func  setup SS     scan hops                        6845 0             -38.7             -38.7 to +2.0   -1.2           +677.9            +687.0              over       
func  setup SS     partition outputs                264  0             -17.8             -17.8 to +2.0   -2.9           +9143.8           +9142.0             over       
func  setup SS     resets                           4    0             +19.0             +10.8 to +19.0  +14.9          +159.5            +140.4              over       
func  setup SS     internal register paths          6911 0             -38.1             -38.1 to +17.1  -8.1           +149.6            +154.0              over       
func  setup SS     ends only in the layout's timing 0    0                                                                                                               
func  hold  FF     cr_ inputs                       536  0             +7.5              -5.5 to +7.5    +1.7           +26.1             +22.6               over       
func  hold  FF     dec_ outputs                     1808 0             -37.6             -37.6 to -11.7  -31.7          +18.0             +50.8               over       
func  hold  FF     ring ports                       53   0             +24.2             -10.0 to +24.2  +8.1           +14.1             +17.5               over       
func  hold  FF     scan hops                        6845 0             +16.1             -1.2 to +16.1   +0.5           +13.8             +13.3               over       
func  hold  FF     partition outputs                2055 0             +4.4              -3.3 to +4.4    +0.4           +14.5             +14.1               over       
func  hold  FF     internal register paths          5131 0             +18.7             -14.1 to +18.7  +0.5           +15.5             +15.2               over       
func  hold  FF     ends only in the layout's timing 0    0                                                                                                               
shift setup SS     cr_ inputs                       536  0             +11.6             -6.1 to +11.6   +1.5           +9191.5           +9195.3             over       
shift setup SS     dec_ outputs                     1808 0             -76.3             -76.3 to -14.8  -57.9          +9196.8           +9268.9             over       
shift setup SS     ring ports                       66   0             -73.3             -73.3 to +2.1   -39.9          +4307.5           +4347.3             over       
shift setup SS     scan inputs                      81   0             -61.8             -61.8 to +6.2   -17.0          +3899.9           +3944.2             over       
shift setup SS     scan outputs                     81   0             -154.7            -154.7 to -16.5 -82.1          +3795.7           +3913.2             over       
shift setup SS     scan hops                        6845 0             -38.7             -38.7 to +2.0   -1.2           +9649.6           +9688.2             over       
shift setup SS     partition outputs                264  0             -17.8             -17.8 to +2.0   -2.9           +9143.8           +9142.0             over       
shift setup SS     resets                           4    0             +19.0             +10.8 to +19.0  +14.9          +159.5            +140.4              over       
shift setup SS     internal register paths          6911 0             -38.1             -38.1 to +17.1  -8.1           +775.0            +784.7              over       
shift setup SS     ends only in the layout's timing 0    0                                                                                                               
shift hold  FF     cr_ inputs                       536  0             +7.5              -5.5 to +7.5    +1.7           +26.1             +22.6               over       
shift hold  FF     dec_ outputs                     1808 0             -37.6             -37.6 to -11.7  -31.7          +18.0             +50.8               over       
shift hold  FF     ring ports                       53   0             +24.2             -10.0 to +24.2  +8.1           +14.1             +17.5               over       
shift hold  FF     scan inputs                      81   0             +26.6             -3.1 to +26.6   +9.3           +8.1              +2.1                over       
shift hold  FF     scan outputs                     81   0             -37.0             -37.0 to +14.2  -20.1          +60.6             +73.3               over       
shift hold  FF     scan hops                        6845 0             +16.1             -1.2 to +16.1   +0.5           +13.8             +13.3               over       
shift hold  FF     partition outputs                2055 0             +4.4              -3.3 to +4.4    +0.4           +14.5             +14.1               over       
shift hold  FF     internal register paths          5131 0             +18.7             -14.1 to +18.7  +0.5           +15.5             +15.2               over       
shift hold  FF     ends only in the layout's timing 0    0                                                                                                               
===== ===== ====== ================================ ==== ============= ================= =============== ============== ================= =================== ===========

After: release 1.1
------------------

Release 1.1's layouts with the flow that built them: routed stages take
their parasitics from the open extractor (``flow/extract.tcl``, sign-off's
extractor and settings), and the timer settings of ``PNR_TIMER_TCL``.
Sign-off's figures are those of a sign-off timing run of the same layouts
(``make correlate-part`` and ``make correlate-top`` with the default
settings).

Partition, after
~~~~~~~~~~~~~~~~

===== ===== ====== ================================ ==== ============= ================= ============== ============== ================= =================== ===========
mode  check corner class                            ends only sign-off largest diff (ps) range (ps)     mean diff (ps) worst layout (ps) worst sign-off (ps) within 3 ps
===== ===== ====== ================================ ==== ============= ================= ============== ============== ================= =================== ===========
func  setup SS     cr_ inputs                       106  0             -0.8              -0.8 to -0.7   -0.8           +207.8            +208.6              pass       
func  setup SS     dec_ outputs                     227  0             -23.8             -23.8 to -23.6 -23.7          +248.9            +272.6              over       
func  setup SS     ring ports                       102  0             -6.1              -6.1 to +0.2   -1.0           +4839.9           +4839.9             over       
func  setup SS     scan inputs                      9    0             -0.8              -0.8 to +0.2   -0.6           +290.0            +290.7              pass       
func  setup SS     scan outputs                     9    0             -23.7             -23.7 to -6.0  -21.7          +160.7            +184.3              over       
func  setup SS     scan hops                        6966 0             -0.1              -0.1 to +0.1   -0.0           +730.0            +730.0              pass       
func  setup SS     register-file pins               1120 0             +7.0              -1.5 to +7.0   -0.4           +386.4            +386.6              over       
func  setup SS     resets                           2    0             -0.7              -0.7 to +0.1   -0.3           +318.9            +319.6              pass       
func  setup SS     internal register paths          6764 0             -0.9              -0.9 to +0.3   -0.0           +61.8             +61.9               pass       
func  setup SS     ends only in the layout's timing 0    0                                                                                                              
func  hold  FF     cr_ inputs                       73   0             +1.7              +0.3 to +1.7   +1.6           +26.9             +25.2               pass       
func  hold  FF     dec_ outputs                     227  0             -15.6             -15.6 to -15.6 -15.6          +35.3             +50.9               over       
func  hold  FF     ring ports                       93   0             -3.3              -3.3 to -0.0   -0.7           +16.8             +16.9               over       
func  hold  FF     scan inputs                      9    0             +1.7              -0.1 to +1.7   +1.4           +19.3             +17.6               pass       
func  hold  FF     scan outputs                     9    0             -15.7             -15.7 to -3.3  -14.3          +36.6             +52.2               over       
func  hold  FF     scan hops                        6966 0             -0.1              -0.1 to +0.1   +0.0           +10.4             +10.4               pass       
func  hold  FF     register-file pins               1120 0             -6.7              -6.7 to +0.8   +0.3           +22.0             +21.3               over       
func  hold  FF     resets                           2    0             +1.6              -0.1 to +1.6   +0.8           +19.0             +19.1               pass       
func  hold  FF     internal register paths          6802 0             -1.0              -1.0 to +0.1   -0.0           +12.1             +12.1               pass       
func  hold  FF     ends only in the layout's timing 0    0                                                                                                              
shift setup SS     cr_ inputs                       106  0             -0.8              -0.8 to -0.7   -0.8           +9238.1           +9238.9             pass       
shift setup SS     dec_ outputs                     227  0             -23.8             -23.8 to -23.6 -23.7          +9279.2           +9302.9             over       
shift setup SS     ring ports                       102  0             -6.1              -6.1 to +0.2   -1.0           +4839.9           +4839.9             over       
shift setup SS     scan inputs                      9    0             -0.8              -0.8 to +0.2   -0.6           +4770.3           +4771.0             pass       
shift setup SS     scan outputs                     9    0             -23.7             -23.7 to -6.0  -21.7          +4641.0           +4664.6             over       
shift setup SS     scan hops                        6966 0             -0.1              -0.1 to +0.1   -0.0           +9760.3           +9760.3             pass       
shift setup SS     register-file pins               1120 0             +7.0              -1.5 to +7.0   -0.4           +9416.7           +9416.9             over       
shift setup SS     resets                           2    0             -0.7              -0.7 to +0.1   -0.3           +5344.6           +5344.5             pass       
shift setup SS     internal register paths          6764 0             -0.9              -0.9 to +0.3   -0.0           +819.6            +819.6              pass       
shift setup SS     ends only in the layout's timing 0    0                                                                                                              
shift hold  FF     cr_ inputs                       73   0             +1.7              +0.3 to +1.7   +1.6           +26.9             +25.2               pass       
shift hold  FF     dec_ outputs                     227  0             -15.6             -15.6 to -15.6 -15.6          +35.3             +50.9               over       
shift hold  FF     ring ports                       93   0             -3.3              -3.3 to -0.0   -0.7           +16.8             +16.9               over       
shift hold  FF     scan inputs                      9    0             +1.7              -0.1 to +1.7   +1.4           +19.3             +17.6               pass       
shift hold  FF     scan outputs                     9    0             -15.7             -15.7 to -3.3  -14.3          +36.6             +52.2               over       
shift hold  FF     scan hops                        6966 0             -0.1              -0.1 to +0.1   +0.0           +10.4             +10.4               pass       
shift hold  FF     register-file pins               1120 0             -6.7              -6.7 to +0.8   +0.3           +22.0             +21.3               over       
shift hold  FF     resets                           2    0             +1.6              -0.1 to +1.6   +0.8           +19.0             +19.1               pass       
shift hold  FF     internal register paths          6802 0             -1.0              -1.0 to +0.1   -0.0           +12.1             +12.1               pass       
shift hold  FF     ends only in the layout's timing 0    0                                                                                                              
===== ===== ====== ================================ ==== ============= ================= ============== ============== ================= =================== ===========

Top, after
~~~~~~~~~~

===== ===== ====== ================================ ==== ============= ================= ============== ============== ================= =================== ===========
mode  check corner class                            ends only sign-off largest diff (ps) range (ps)     mean diff (ps) worst layout (ps) worst sign-off (ps) within 3 ps
===== ===== ====== ================================ ==== ============= ================= ============== ============== ================= =================== ===========
func  setup SS     cr_ inputs                       512  0             +1.6              +1.5 to +1.6   +1.5           +206.0            +204.4              pass       
func  setup SS     dec_ outputs                     1808 0             -66.8             -66.8 to -19.1 -57.2          +202.9            +269.1              over       
func  setup SS     ring ports                       66   0             -24.2             -24.2 to -3.0  -13.6          +4305.1           +4308.5             over       
func  setup SS     scan hops                        6845 0             -0.1              -0.1 to +0.1   -0.0           +664.8            +664.8              pass       
func  setup SS     partition outputs                258  0             -0.2              -0.2 to +0.1   -0.0           +9153.0           +9153.0             pass       
func  setup SS     resets                           4    0             -3.1              -3.1 to +1.5   -0.8           +176.5            +175.0              over       
func  setup SS     internal register paths          6941 0             -0.2              -0.2 to +0.2   -0.0           +157.1            +157.1              pass       
func  setup SS     ends only in the layout's timing 0    0                                                                                                              
func  hold  FF     cr_ inputs                       536  0             -1.8              -1.8 to -1.7   -1.7           +7.7              +9.4                pass       
func  hold  FF     dec_ outputs                     1808 0             -37.8             -37.8 to -8.5  -31.5          +10.2             +43.7               over       
func  hold  FF     ring ports                       53   0             -13.1             -13.1 to -2.4  -9.0           +13.2             +15.6               over       
func  hold  FF     scan hops                        6845 0             +0.1              -0.1 to +0.1   -0.0           +6.0              +6.0                pass       
func  hold  FF     partition outputs                2055 0             +0.1              -0.0 to +0.1   +0.0           +10.2             +10.2               pass       
func  hold  FF     internal register paths          5131 0             +0.2              -0.0 to +0.2   +0.0           +13.3             +13.3               pass       
func  hold  FF     ends only in the layout's timing 0    0                                                                                                              
shift setup SS     cr_ inputs                       512  0             +1.6              +1.5 to +1.6   +1.5           +9236.3           +9234.7             pass       
shift setup SS     dec_ outputs                     1808 0             -66.8             -66.8 to -19.1 -57.2          +9233.2           +9299.4             over       
shift setup SS     ring ports                       66   0             -24.2             -24.2 to -3.0  -13.6          +4305.1           +4308.5             over       
shift setup SS     scan inputs                      81   0             -3.3              -3.3 to +1.7   +0.9           +3923.0           +3921.5             over       
shift setup SS     scan outputs                     81   0             -67.1             -67.1 to -12.6 -55.4          +3795.0           +3862.0             over       
shift setup SS     scan hops                        6845 0             -0.1              -0.1 to +0.1   -0.0           +9641.1           +9641.1             pass       
shift setup SS     partition outputs                258  0             -0.2              -0.2 to +0.1   -0.0           +9153.0           +9153.0             pass       
shift setup SS     resets                           4    0             -3.1              -3.1 to +1.5   -0.8           +176.5            +175.0              over       
shift setup SS     internal register paths          6941 0             -0.2              -0.2 to +0.2   -0.0           +808.3            +808.3              pass       
shift setup SS     ends only in the layout's timing 0    0                                                                                                              
shift hold  FF     cr_ inputs                       536  0             -1.8              -1.8 to -1.7   -1.7           +7.7              +9.4                pass       
shift hold  FF     dec_ outputs                     1808 0             -37.8             -37.8 to -8.5  -31.5          +10.2             +43.7               over       
shift hold  FF     ring ports                       53   0             -13.1             -13.1 to -2.4  -9.0           +13.2             +15.6               over       
shift hold  FF     scan inputs                      81   0             -2.5              -2.5 to -1.4   -1.7           +12.8             +14.5               pass       
shift hold  FF     scan outputs                     81   0             -37.8             -37.8 to -6.3  -30.3          +47.6             +80.7               over       
shift hold  FF     scan hops                        6845 0             +0.1              -0.1 to +0.1   -0.0           +6.0              +6.0                pass       
shift hold  FF     partition outputs                2055 0             +0.1              -0.0 to +0.1   +0.0           +10.2             +10.2               pass       
shift hold  FF     internal register paths          5131 0             +0.2              -0.0 to +0.2   +0.0           +13.3             +13.3               pass       
shift hold  FF     ends only in the layout's timing 0    0                                                                                                              
===== ===== ====== ================================ ==== ============= ================= ============== ============== ================= =================== ===========

Classes over 3 ps after the change, and their cause
---------------------------------------------------

* ``dec_`` outputs, scan outputs, ring ports (outputs), and the outputs'
  setup: the reference register's arrival. The router's timer takes its late
  arrival for an output's hold and its early one for its setup, with the
  common path's credit; sign-off takes it on the data's side with none. The
  layout is the pessimistic side by 8.5 to 37.8 ps (top) and 15.6 ps
  (partition) at FF hold, and 3 to 67 ps at SS setup.
* ``resets`` setup at the top (-3.1 ps) and scan inputs' setup in shift mode
  (-3.3 ps): the same reference register at inputs, where the layout's
  common path credit differs; setup slack there is 175 ps and 3.9 ns.
* Register-file pins of the partition (+7.0 ps setup, -6.7 ps hold, on the
  write-mask net of 64 pins): the net's delay as each timer reduces a net
  of that size; the layout is the safe side for hold, and setup slack there
  is over 270 ps.

Every register class (internal paths, scan hops, partition outputs into the
top, the other register-file pins) is within 1.0 ps at the partition and
0.2 ps at the top.
