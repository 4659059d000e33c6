===============
Zarzis-TRK runs
===============

The table lists every run that decided something. Slack is at the slow corner (1.08 V, 125 C) with the functional
SDC, ideal clocks and placement parasitics unless the record says otherwise. Cells count every placed instance
except the six SRAMs, tie cells included.

=============  =======  ===========  ==========  ==========  =========  ========  =========  ==========================
Run            Commit   Stage        WNS (ns)    TNS (ns)    Hold (ns)  Overflow  DRC        Area (std cells, um2)
=============  =======  ===========  ==========  ==========  =========  ========  =========  ==========================
trial-8        e9cf698  3_place      -6.10       -657.2      not run    not run   not run    38,406 cells
trial-7        e9cf698  3_place      not read    not read    not run    not run   not run    37,092 cells
trial-6        e9cf698  3_place      not read    not read    not run    not run   not run    35,811 cells
place-6        450a732  3_place      -0.06       -0.11       not run    not run   not run    35,849 cells, 562,419
full-1         38adc90  6_final      -0.41       -2.74       -2.10      0         0          40,033 cells, 672,114
full-2         38adc90  6_final      -0.33       -1.74       -2.13      0         0          41,802 cells, 693,072
full-3         621425b  6_final      -0.054      -0.054      +0.016     0         0          42,010 cells, 688,020
eco-3          5868399  ECO          +0.139      0           +0.025     0         not run    not read
full-4         5868399  ECO          +0.139      0           +0.025     0         0          42,026 cells, 688,296
full-5         1807c8a  ECO stopped  +0.001      0           +0.009     0         not run    not read
eco-5          4e1c3cd  ECO          +0.049      0           -0.062     0         not run    not read
full-6         5ff5c87  6_final      +0.155      0           -0.066     0         0          42,244 cells, 692,159
eco-6          9b9c234  ECO          +0.122      0           +0.014     0         not run    not read
full-10        73ebcd2  ECO          +0.122      0           +0.013     0         0          42,358 cells, 693,607
full-11        d7b303b  ECO          +0.122      0           +0.013     0         0          42,358 cells, 693,607
rel-11         d7b303b  release      +0.122      0           +0.013     not read  0          693,607
rc-12          6770186  ECO          +0.309      0           +0.029     0         0          36,257 cells, 602,562
full-16        83fc2a4  ECO          +0.185      0           +0.021     0         0          36,244 cells, 600,554
eco-16         3223d58  ECO          -0.589      -1.552      +0.031     0         0          36,272 cells, 600,915
full-17        b5340ed  ECO stopped  -0.371      -0.7        +0.003     0         not run    not read
eco-17         cc84cbb  ECO          +0.185      0           +0.029     0         0          36,274 cells, 600,862
full-18        46803c2  ECO          +0.185      0           +0.029     0         0          36,274 cells, 600,862
rel-18         46803c2  release      +0.185      0           +0.029     not read  0          600,862
full-19        ecb8544  ECO          +0.185      0           +0.029     0         0          36,274 cells, 600,862
rel-19         ecb8544  release      +0.185      0           +0.029     not read  0          600,862
r12-1          60bc419  ECO          +0.038      0           -0.046     not read  0          36,345 cells, 602,440
r12-2          f6114a6  ECO repair   +0.039      0           +0.029     not read  0          36,347 cells, 602,473
rel-r12-2      f6114a6  release      +0.039      0           +0.029     not read  0          602,473
r12-3          none     ECO trial    -0.921      not read    -0.685     not read  not read   stopped at the repair
r12-4          2450b00  ECO repair   +0.118      0           +0.029     not read  0          36,384 cells, 602,938
full-20        e5d1b5d  ECO          +0.128      0           +0.030     0         0          36,409 cells, 604,453
rel-20         e5d1b5d  release      +0.128      0           +0.030     not read  0          604,453
=============  =======  ===========  ==========  ==========  =========  ========  =========  ==========================

Records:

* *Release 1.1.1* (runs full-20 and rel-20) in ``release_1_1_1.rst``. full-20 is the complete run of release 1.1.1
  from a fresh clone of e5d1b5d, at 8.500 ns, and rel-20 the sign-off command's release bars on its build. Slack and
  hold are read as in the fourth sign-off.
* *Release 1.2* (runs r12-1, r12-2, rel-r12-2, r12-3 and r12-4) in ``release_1_2.rst``. They ran the ECO on a copy of full-19's final
  database in a development build folder. Slack and hold are from ``signoff`` on the ECO's layout, with r12-1's hold
  figure the shift-mode removal miss, and r12-3's from the repair stage's timing on sign-off's parasitics.
* *Release 1.1* (runs rc-12, full-16, eco-16, full-17, eco-17, full-18, rel-18, full-19 and rel-19) in
  ``release_1_1.rst``, and the tree-stage trials that chose its clock network, tie cells, port branch and power
  recovery in ``recovery.rst``. Slack and hold are read as in the fourth sign-off. eco-16's and eco-17's are from
  ``signoff`` on their layouts. full-18 is the complete run of release 1.1, from a fresh clone of cc84cbb that was
  fast-forwarded to 46803c2 during its ECO stage, and rel-18 the sign-off command's release bars on its build.
  full-19 and rel-19 repeated both from a fresh clone of ecb8544, the commit that holds the release 1.1 records, and
  rebuilt full-18's layout byte for byte. full-17 was stopped in its ECO stage once eco-16's sign-off had failed,
  and its figures are those of the ECO stage's extraction before the repair. Runs full-13 to full-15 were stopped
  before their sign-off and decided nothing.
* *Channel count* (runs trial-8, trial-7 and trial-6) in ``channel_count.rst``.
* *Trial placement* (run place-6) in ``trial_placement.rst``.
* *Release 1.0* (runs full-11 and rel-11) in ``release.rst``. full-11 is the complete run of the release commit,
  and rel-11 the sign-off command's release bars on its build. Their slack and hold figures are read as in the fourth
  sign-off.
* *Fourth sign-off* (runs full-5, eco-5, full-6, eco-6 and full-10) in ``fourth_signoff.rst``. Its slack is from
  ``signoff`` on the extracted layout, and its hold figure is the worst of both modes, removal included. full-5
  stopped before its sign-off run, and its figures are those of the ECO stage's extraction before the repair.
* *Third sign-off* (runs full-3, eco-3 and full-4) in ``third_signoff.rst``. Its slack is from ``signoff`` on the
  extracted layout with propagated clocks, and its hold figure is the worst of both modes.
* *Second sign-off* (runs full-2 and full-2b) in ``second_signoff.rst``.
* *First sign-off* (run full-1) in ``first_signoff.rst``. Its slack is from ``signoff`` on the extracted layout with
  propagated clocks, and its hold figure is the ``shift`` mode's.
