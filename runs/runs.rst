=============
Run table
=============

Every flow run that decided something is listed below, newest last. Runs r08 to r11, r13, r14, r16 and r18 to r20 are of the 1 GHz grade, and r12, r15 and r17 rebuilt releases 1.0 and 1.1. Slack
is the worst of the two functional modes at SS unless the record says otherwise.
Hold is at the corner named. A dash marks a figure that the stage reached does
not give.

=====  =======  ================  ========  =========  ==========  ========  =====  ==============  ===============================
Run    Commit   Stage reached     WNS (ps)  TNS (ps)   Hold (ps)   Overflow  DRC    Core area um2   Record
=====  =======  ================  ========  =========  ==========  ========  =====  ==============  ===============================
r01    cafca43  detailed place    -5.8      -10.6      36.0 (SS)   \-        \-     17,657 (58.2%)  r01_first_placement.rst
r02    314d718  sign-off (whole)  +18.4     0          -2.2 (FF)   0         0      17,657 (61.9%)  r02_first_signoff.rst
r03    45bcf86  sign-off (OPEN)   +30.6     0          +6.2 (FF)   0         0      17,657 (63.0%)  r03_signoff_current_rtl.rst
r04    62d1d09  sign-off (OPEN)   +41.9     0          +5.6 (FF)   0         0      17,657 (62.3%)  r04_scan_balance_eco.rst
r05    308e832  sign-off (OPEN)   +41.9     0          +5.6 (FF)   0         0      17,657 (62.3%)  r05_clean_checkout.rst
r06    bb36d68  sign-off (OPEN)   +41.9     0          +5.6 (FF)   0         0      17,657 (62.3%)  r06_new_host.rst
r07    fefb9f8  ECO sign-off      +26.4     0          +6.8 (FF)   0         0      17,657 (62.5%)  r07_eco_release_1_1.rst
r08    660b144  place (map)       -24.9     -88.6      +25.2 (SS)  \-        \-     17,657 (54.1%)  r08_map_1ghz.rst
r09    b93a1a9  sign-off (FAIL)   +4.6      0          +5.5 (FF)   0         0      17,657 (65.3%)  r09_first_grade_layout.rst
r10    4c27edf  sign-off (OPEN)   +12.2     0          +4.8 (FF)   0         0      17,657 (65.9%)  r10_grade_release.rst
r11    7b67fdf  sign-off (FAIL)   +11.7     0          +5.1 (FF)   0         0      17,657 (65.8%)  r11_grade_restart.rst
r12    753fb6b  sign-off (OPEN)   +41.9     0          +5.6 (FF)   0         0      17,657 (62.3%)  r12_release_rebuild.rst
r13    28fa0f6  sign-off (OPEN)   +10.1     0          +3.9 (FF)   0         0      17,657 (66.0%)  r13_grade_release.rst
r14    7b63f1a  sign-off (OPEN)   +10.1     0          +3.9 (FF)   0         0      17,657 (66.0%)  r14_grade_release.rst
r15    7b63f1a  sign-off (OPEN)   +41.9     0          +5.6 (FF)   0         0      17,657 (62.3%)  r15_release_rebuild.rst
r16    eb66189  sign-off (OPEN)   +10.1     0          +3.9 (FF)   0         0      17,657 (66.0%)  r16_grade_release.rst
r17    eb2a911  sign-off (OPEN)   +41.9     0          +5.6 (FF)   0         0      17,657 (62.3%)  r17_release_rebuild.rst
r18    07e4829  sign-off (OPEN)   +10.1     0          +3.9 (FF)   0         0      17,657 (66.0%)  r18_grade_release.rst
r19    1b4a058  sign-off (FAIL)   +4.9      0          +4.5 (FF)   0         0      17,657 (65.9%)  r19_grade_mends.rst
r20    30de7c9  sign-off (OPEN)   +4.9      0          +4.5 (FF)   0         0      17,657 (65.9%)  r20_grade_release.rst
=====  =======  ================  ========  =========  ==========  ========  =====  ==============  ===============================
