Runs
====

=========  =======  =========  =========  ===  =======  =========  ==========  ======  ========  =================================================
Run        Commit   Stage      Setup WNS  TNS  Hold     Overflow   Router DRC  Cells   Area um2  Record
=========  =======  =========  =========  ===  =======  =========  ==========  ======  ========  =================================================
place-0    a2c035e  placement  -53        -    -        -          -           -       -         place-1 (full adder allowed)
place-1    a2c035e  placement  +54.0      0    +5.7     0 (trial)  -           50,832  11,422    place-1
route-1    2da8c8b  GDS        +37.2      0    +5.4 FF  0          0           55,478  8,517     signoff-1 (flow figures)
signoff-1  2da8c8b  sign-off   +68.3      0    +5.9 FF  0          0           55,478  8,517     signoff-1 (FAIL: mutants, ir, drc, record)
signoff-2  03d1c1c  sign-off   +68.1      0    +5.2 FF  0          0           55,465  8,517     signoff-2 (PASS)
signoff-3  4b0f782  sign-off   +68.1      0    +5.2 FF  0          0           55,465  8,517     signoff-2 (make signoff: PASS, own checks 8 of 8)
signoff-4  7f727c6  sign-off   +59.9      0    +6.5 FF  0          0           55,216  8,508     signoff-4 (die 1.3:1, PASS, not recorded)
signoff-5  dc30bda  sign-off   +59.9      0    +6.5 FF  0          0           55,216  8,508     signoff-5 (recorded, PASS, own checks)
kit-upd-1  dc30bda  sign-off   +49.5      0    +6.6 FF  0          0           55,222  8,508     kit-update-1 (ECO, recorded, PASS)
rel-1.0    a1c5b09  sign-off   +59.9      0    +6.5 FF  0          0           55,216  8,508     release-1.0 (both closures, --release, PASS)
eco2-1     f225d58  sign-off   +49.7      0    +6.6 FF  0          0           55,243  8,511     eco2-1 (functional ECO, recorded, PASS)
rel-1.1    941d61e  sign-off   +49.7      0    +6.6 FF  0          0           55,243  8,511     release-1.1 (three closures, --release, PASS)
cpl-1      dee5325  placement  +14.5      0    +2.7     0          -           50,857  11,389    compact-place-1 (derivative, 62.2%, judged)
compact-1  dee5325  sign-off   +64.9      0    +9.1 FF  0          0           -       -         compact-1 (stopped after 13 checks passed)
compact-2  ec76cf6  sign-off   +64.9      0    +11.6    0          0           58,389  8,677     compact-2 (derivative, recorded, PASS)
rel-1.2    79ffc8b  sign-off   +64.9      0    +11.6    0          0           58,389  8,677     release-1.2 (four closures, --release, PASS)
spp-1      8205ea6  placement  +41.8      0    +3.4     0          -           51,126  11,513    spare-place-1 (base, spares and reorder, judged)
spare-1    8205ea6  sign-off   +67.4      0    +12.9    0          0           55,742  8,617     spare-1 (PASS; own clock check FAIL at 60.8 ps)
spare-2    2fa8d5a  sign-off   +61.1      0    +11.8    0          0           55,895  8,620     spare-2 (base, tree for 48 ps, recorded, PASS)
rel-1.3    716f50d  sign-off   +61.1      0    +11.8    0          0           55,895  8,620     release-1.3 (five closures, --release, PASS)
metal-1    c52544d  sign-off   +61.1      0    +11.5    0          0           55,895  8,620     metal-1 (metal-only ECO, 3 spares, recorded, PASS)
rel-1.4    cfdc2df  sign-off   +61.1      0    +11.5    0          0           55,895  8,620     release-1.4 (six closures, --release, PASS)
fpl-0      c770a48  placement  -30.6      -    +5.6     -          -           52,076  11,600    fast-place-0 (fast grade, original outline, judged)
fpl-1      71ba32f  placement  -3.3       -    +5.9     -          -           52,009  11,581    fast-place-1 (fast grade, release 1.4's outline)
fast-1     c5975c6  sign-off   +44.0      0    +13.9    0          0           56,966  8,723     fast-1 (fast grade, recorded, OPEN: throughput)
metal-2    c5975c6  sign-off   +61.1      0    +11.5    0          0           55,895  8,620     metal-2 (longer state_wait, record unchanged, PASS)
fast-2     30c70ab  sign-off   +52.8      0    +14.0    0          0           57,877  8,856     fast-2 (six-place queue, OPEN: throughput; own proof undecided)
fgr-1      eb59cc9  global rt  -14.4      -26  +2.2     0          -           -       -         fast-3 (head select place by place, setup_after_hold off, stopped)
fast-3     eb59cc9  sign-off   +44.7      0    +12.0    0          0           57,382  8,809     fast-3 (fast grade, recorded, OPEN: throughput)
queue-1    58584a7  sign-off   +72.4      0    +11.6    0          0           58,175  8,815     queue-1 (status queue repair, recorded, PASS)
plan-1     49fb3f0  sign-off   +72.4      0    +11.6    0          0           58,175  8,815     make signoff, 77 of 77 parts, seven levels (not a release run)
=========  =======  =========  =========  ===  =======  =========  ==========  ======  ========  =================================================
