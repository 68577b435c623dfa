Model accuracy against exact regularized MMSE
=============================================

The per-layer rates of the bit-exact model were compared with two floating-point references computed from the
same channel and parameters: the exact inverse of G_S + λI, and the three-term series on the same matrix. Both
use the rate formulas of the specification and are clipped to the Q4.8 range, as the model is. The commands were
run from the top of the checkout:

.. code-block:: sh

   python3 model/float_reference.py tests/cases/typical tests/cases/orthogonal
   python3 model/float_reference.py tests/cases/degenerate tests/cases/workload

First run
---------

The first format of W took its shift kW from a bound that assumes X mantissas at full scale (7 x 2^31 for the
products). For fX of 14 or less that gives kW = 19, so the identity in W is only 2^(2 fX - 19) LSB. The typical
groups have fX from 11 to 14, because bo comes from the largest off-diagonal entry and p from the smallest diagonal
entry, which a 20 dB power spread sets about three bits apart. In request 15 of ``typical`` (fX 11) the diagonal of
W was 9 and Z_kk = R(9 r_k, 14) was 0 for the two strongest users (a_k of 8404 and 5038 against a smallest a_i of
203). Their rates came out at 15.996 with SAT, against 7.683 and 6.827 b/s/Hz for exact MMSE. 25 of the 384 layers
of ``typical`` were off by more than 1 b/s/Hz, and they were exactly the layers whose Z diagonal rounded to 0.

The dominance flag of that format (bo > p) was set on every group of ``typical`` while the series error stayed
below 0.11 b/s/Hz, so it told the scheduler nothing.

Fix
---

kW is now taken from xm, the largest component magnitude of the X mantissas, which is known when the X step ends.
The bound 2^(2 fX) + xm 2^fX + 14 xm^2 still covers 1.0, the preload and the seven products of each accumulator.
DOM is now set when a diagonal accumulator of the W step shows (X^2)_kk of 1/2 or more. That diagonal is the
squared norm of a row of the symmetrically scaled off-diagonal part, so the flag means a spectral radius of at
least 0.7, where the three-term series is poor.

Results
-------

Errors are absolute, in b/s/Hz, over every layer of every request of the case.

==============  ======  ===============  ==============  ==============
Case            Layers  Comparison       First format    Now
                                         (mean / worst)  (mean / worst)
==============  ======  ===============  ==============  ==============
``typical``     384     model, exact     0.656 / 9.920   0.017 / 0.091
``typical``     384     model, series    0.648 / 9.893   0.005 / 0.042
``typical``     384     series, exact    0.016 / 0.104   0.016 / 0.104
``workload``    512     model, exact     1.50 / 13.1     0.024 / 0.243
``orthogonal``  128     model, exact     0.001 / 0.002   0.001 / 0.002
``orthogonal``  128     series, exact    0.000 / 0.000   0.000 / 0.000
``degenerate``  128     model, exact     not recorded    3.005 / 13.061
``degenerate``  128     series, exact    2.98 / 13.06    2.977 / 13.060
==============  ======  ===============  ==============  ==============

On the nearly orthogonal pool the model is within one Q4.8 step of exact MMSE, and on the typical pools within
0.25 b/s/Hz. In ``degenerate`` the series itself is far from exact MMSE on groups that hold the identical users 10
and 11 or a repeated user, as expected for groups that are not diagonally dominant. Those results carry DUP or DOM.
Only the cases named above were compared.
