.. ----------------------------------------------------------------------
.. 36_recording.rst
.. Recording runs of the four offered configurations
.. ----------------------------------------------------------------------

==================
36 Recording runs
==================

Each configuration that release 1.5 offers was signed off at the new
locked limits with ``make signoff PRODUCT=... SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4``, which wrote its rows of ``runs/signoff.csv``. The
power-recovered layout and the derivative's revision 2 ran side by side
from the tree of commit 65cce6d, and revision 4's two grades side by
side from that of adabd9e, after ``runs/35_mended_layouts``. Every run
passed::

    SIGNOFF PASS needlefish_bf_1250_r4: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS needlefish_bf_r4: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS needlefish_bf_lp: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS needlefish_bf8_r2: 31 passed; not applicable: antenna, levels, record

The figures of the four runs are listed below. Hold is the func mode's
at each corner, and every hold goal of 10 ps holds.

======================== ================ ================ ================ ================
Figure                   Rev. 4, 800 ps   Rev. 4, 941 ps   Power-recovered  Derivative r2
======================== ================ ================ ================ ================
Setup at SS              +11.0 ps         +152.0 ps        +47.8 ps         +45.2 ps
Hold at SS               +28.8 ps         +28.8 ps         +34.4 ps         +34.1 ps
Hold at TT               +20.4 ps         +20.4 ps         +22.1 ps         +22.7 ps
Hold at FF               +14.3 ps         +14.3 ps         +14.2 ps         +14.0 ps
Register skew at SS      38.8 ps          38.8 ps          31.8 ps          39.1 ps
Power, workload at TT    199.9 mW         170.4 mW         115.5 mW         193.2 mW
Static drop, worst rail  1.71%            1.46%            0.76%            1.55%
Drop bound (locked)      2.05%            2.2%             2.35%            2.0%
Cells, synthesized       53,744           53,744           52,469           83,066
Cell area                10,346 um2       10,346 um2       10,082 um2       15,264 um2
Line coverage            99.49%           99.49%           99.50%           99.49%
Branch coverage          98.39%           98.39%           97.96%           98.39%
Mutants caught           29 of 30         29 of 30         29 of 30         29 of 30
Control mutants caught   20 of 20         20 of 20         20 of 20         19 of 20
Planted faults caught    3 of 3           3 of 3           4 of 4           3 of 3
DRC markers judged, LVS  0, clean         0, clean         0, clean         0, clean
Run time                 48.3 min         48.3 min         43.2 min         59.3 min
Peak of the run          19.5 GiB         20.6 GiB         18.9 GiB         24.1 GiB
======================== ================ ================ ================ ================

The machine peaked at 39.1 GiB with revision 4's pair and 38.5 GiB with
the other two. The mutant survivors are the frozen block's,
``nf_unpacker.sv`` line 412 in every run and ``nf_sample_mem.sv`` line
67 in the derivative's. Against release 1.4, FF hold rose from +9.3 ps
(revision 3) and +8.7 ps (the power-recovered layout's recording run)
to +14.3 and +14.2 ps. Revision 4's setup at 800 ps is +11.0 ps against
revision 3's +30.2 ps, which ``runs/35_mended_layouts`` explains.

.. image:: img/lp_route_02.png
   :width: 150

.. image:: img/bf8_r2_route_01.png
   :width: 160

Own checks and hand-off
=======================

``make own-checks`` passed for each product once the two side-by-side
runs no longer shared a build folder for the gather bench, whose first
pair of runs had collided there and stopped their own checks (their
sign-off runs went on). The hand-off constraints were then compared
with each run. They miss the project's 1 ps in each configuration, and each miss is listed in ``tb/pending``:

============================ ========== ========== ==========
Configuration                SS         TT         FF
============================ ========== ========== ==========
needlefish_bf_1250_r4        2.82 ps    0.42 ps    0.70 ps
needlefish_bf_r4             2.82 ps    0.42 ps    0.70 ps
needlefish_bf_lp             0.78 ps    1.70 ps    0.46 ps
needlefish_bf8_r2            0.23 ps    0.06 ps    2.52 ps
============================ ========== ========== ==========

Revision 4's two grades share the layout and its reference registers,
and agree to 0.01 ps. The excerpts are in ``excerpts/36_recording.txt``.
