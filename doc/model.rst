.. ============================================================================
.. model.rst               Reference model and test vectors
.. ============================================================================

=====================================
Hawkweed-CSU reference model
=====================================

1 Model
=======

``model/csu_model.py`` computes every value of the datapath and the tracker
of the functional specification (sections 3 to 8) with plain Python integers.
Each result is cut to its stated width with ``wrap(value, bits)`` (two's
complement) or ``field(value, bits)`` (unsigned), so a width in the code is
the width in the specification. The model runs at 3, 4 or 5 lanes. At 5 lanes
it also gives the packed history words and the block shift of each chirp.

The parts of the model are listed below with the section of the functional
specification that each one follows.

.. table:: Model functions

   ==========================  ========  ===================================================
   Function                    Section   Result
   ==========================  ========  ===================================================
   ``FrontEnd.sample``         3         ``(I, Q)`` of one ADC word, DC estimates kept
   ``quarter_wave``            5.1       ``(S, C)``, 256 entries each, also the lane table
   ``default_table``           5.1       the 512 table words loaded by the host
   ``nco_sequence``            5.4       36-bit NCO phase of each sample
   ``center_pass``             5.3, 5.4  mixed samples ``(x_i, x_q)`` of one pass
   ``lane_bin``                6         ``(I, Q)`` of one bin, ``acc[35:4]``
   ``history_words``           7         hist_i and hist_q words of one chirp
   ``peak_and_phase``          8.1-8.3   ``k_p``, ``d`` and ``z_p``
   ``peak_magnitude``          8.1, 8.8  ``a[k_p]``, the largest magnitude of a chirp
   ``is_weak``                 8.8       the comparison with ``PEAK_MIN * 1024``
   ``Tracker.prepare``         8.4       ``phi0``, ``f0``, ``g``
   ``Tracker.update``          8.6, 8.8  ``e_f``, ``e_p`` and the new states, kept on a weak chirp
   ``Csu.process``             3-8       one chirp from ADC words to the correction word
   ==========================  ========  ===================================================

``Csu`` holds ``PEAK_MIN``, the weak flag of the last chirp (``STATUS[9]``)
and ``WEAK_COUNT``, and each chirp's result carries ``a[k_p]``, the flag,
the count, ``STATUS[8]`` and ``INTERVAL`` (added in release 1.2).

The four passes of a chirp reload the NCO and read the same bank, so the
model mixes the chirp once and feeds the same stream to every bin.

2 Stimulus
==========

``model/stimulus.py`` makes the ADC stream of the partner's direct-path tone.
The partner has a true start time, slope and carrier offset in tracker units,
each with a constant drift and a bounded random step per chirp. The tone of
chirp ``c`` is the residual of these values less the applied correction of
that chirp. Its phase at sample ``n`` is

.. code-block:: text

   P(n) = C_c + f_r (n - 512) + sigma_r (n (n - 1) / 2 - 130816)
   f_r  = nu_r - A tau_r / 2**16                  (units of 2**-36 turn per sample)
   C_c  = C_(c-1) + nu_r N / 2**36                turns

so the mid-chirp carrier phase advances by the residual carrier offset over
the whole interval ``N``, which is the advance that the tracker predicts.

Each of the four channels has its own amplitude, a phase of ``-r/4`` turn
that the ``FE_CONFIG.rotate`` field ``r`` of the channel undoes, a small
residual phase, a DC offset and triangular integer noise of at most 3 LSB
from a seeded generator. Every ADC value is checked to lie within 12 bits.
The channel values common to all cases are given below.

.. table:: Receiver channels

   ==========  =========  ======  ===========  ==========================  ==========================
   Channel     Amplitude  Rotate  Skew (turn)  Offset, workload (I, Q)     Offset, drift, short (I, Q)
   ==========  =========  ======  ===========  ==========================  ==========================
   0           480        0       +0.004       (3, -2)                     (40, -25)
   1           455        1       -0.007       (-4, 1)                     (-33, 18)
   2           500        3       +0.002       (2, 5)                      (21, 37)
   3           470        2       -0.003       (-1, -3)                    (-12, -45)
   ==========  =========  ======  ===========  ==========================  ==========================

The history case uses the offsets (5, 2), (-3, -4), (1, 6) and (-2, 3).
A case can scale the tone of single chirps, which makes the fade case
(added in release 1.2). ``CHIRP_RATE`` is 0x2C5A1F37, which is 11.09 bins of beat frequency per
sample of start time. The partner starts at a start time of -8.7 samples,
a slope of 12,000 LSB and a carrier offset of 0.0555 bin, so the absolute
beat is 96.6 bins and the carrier advances by 0.0694 turn per interval.

3 Gains
=======

The generator iterates the Riccati equation of a random-walk model of the
three states in floating point and quantizes the settled gains to the
register formats (``G_xf`` with 31 and ``G_xp`` with 15 fraction bits). The
measurement rows are ``e_f = -A/2**16 dtau + 511.5 dsigma + dnu`` and
``e_p = N/2**20 dnu``. The noise model per chirp is given below.

.. table:: Noise model

   ==============================  ==========================================
   Term                            Standard deviation
   ==============================  ==========================================
   start time step                 0.003 sample (197 LSB)
   slope step                      2,000 LSB
   carrier offset step             0.0005 bin (33,554 LSB)
   frequency measurement           0.02 bin
   phase measurement               30 LSB of ``z_p``
   ==============================  ==========================================

Start time and slope enter ``e_f`` only as ``-A tau / 2**16 + 511.5 sigma``
and do not enter ``e_p``, so their split is not observed. The covariance
grows without bound along that direction while the gains settle within a
few hundred iterations, because the direction has no weight in the
measurement. The observed frequency error then falls by a factor of about
five per chirp. The resulting register values are given below.

.. table:: Gains

   ========  ===========  ==============
   Gain      Value        Register word
   ========  ===========  ==============
   G_tf      -125,973     0xFFFE13EB
   G_tp      1,200        0x000004B0
   G_sf      587,256      0x0008F5F8
   G_sp      -5,596       0xFFFFEA24
   G_nf      76,802       0x00012C02
   G_np      19,355,676   0x0127581C
   ========  ===========  ==============

With ``CTRL.loop`` set, the DSP applies each word from the second chirp
after the one that produced it. Because the start-time field of the word is
``tau - TAU_TARGET`` and the cases set ``TAU_TARGET`` to the partner's design
offset of -8.7 samples, the residual beat stays near 96.5 bins from the
partner's carrier, well clear of the DC notch of the front end. Without the
target the loop would drive the beat to zero frequency, where a ``dc_shift``
of 8 removes it within one chirp.

4 Cases
=======

``python3 model/gen_cases.py`` writes the cases into ``tests/cases/`` in the
shared vector format and prints a table of each run. Every case uses 3
lanes (the design's ``LANES``), the default table, an interval of 1,280 clk_smp cycles (case stamp
excepted) and initial
tracker states written before ``CTRL``. The cases are listed below.

.. table:: Cases

   ==========  ======  ====  =========  ===========  ===========  ==============================================
   Case        Chirps  Loop  FE_CONFIG  First index  Start error  Use
   ==========  ======  ====  =========  ===========  ===========  ==============================================
   workload    8       1     0xB48      0x0100       +3.3 bins    closed loop pulls the tone in from bin 9
   drift       8       0     0xB48      0x2A00       +0.21 bin    tone crosses from bin 6 to 7, phase continuity
   history     18      1     0xB48      0xFFF8       -2.6 bins    16 history slots after wrap-around, index wrap
   short       3       0     0xB48      0x7FFE       +1.6 bins    weak tone (6% amplitude), reset and register tests
   fade        14      1     0xB48      0x5500       +1.2 bins    ``PEAK_MIN`` = 64, tone faded in chirps 5 to 8 (added in release 1.2)
   stamp       3       0     0xB48      0x3100       +1.7 bins    intervals of 2,000 and 3,152, DC estimates cleared before chirp 2
   ==========  ======  ====  =========  ===========  ===========  ==============================================

Every case writes ``meta.hex``, ``setup.hex``, ``adc.hex``, ``index.hex``,
``hist.hex``, ``peak.hex`` and ``corr.hex``. A case that sets ``PEAK_MIN``
writes it in its set-up before ``CTRL`` and also writes ``weak.hex``, which
holds ``{STATUS[9], STATUS[8], WEAK_COUNT, INTERVAL}`` after each chirp,
with the two status bits in bits 52 and 48 (added in release 1.2).

Case stamp has the amplitude of the workload case and the offsets of case
short. Its strobes come 2,000 and 3,152 clk_smp cycles apart, and the front
end is reset before the third chirp, which clears the DC estimates and
leaves the time stamps running. ``meta.hex`` gives the first interval.

The drift case loads zero frequency gains so that the prediction stays
where it is, and moves the partner's start time by 0.15 bin per chirp. Its
phase gains are those of the table above. With the loop closed, the applied
correction of chirp ``k`` is the word of chirp ``k - 2`` and zero for chirps 0
and 1.

The workload run is given below. The error column is the true mid-chirp
frequency less the prediction, and the tone column the residual beat in the
ADC stream.

.. table:: Workload run

   =====  ===  =======  =====  ========  ========  =========  ========
   Chirp  k_p  d (bin)  z_p    e_f/bin   e_p/turn  error/bin  tone/bin
   =====  ===  =======  =====  ========  ========  =========  ========
   0      9    +0.4114  19848  +3.4114   0         +3.4415    +96.613
   1      7    -0.2681  23522  +0.7319   +0.0490   +0.6723    +96.593
   2      6    +0.0385  27338  +0.0385   +0.0228   +0.0502    +97.110
   3      6    -0.0027  29110  -0.0027   +0.0106   -0.0043    +96.495
   4      6    -0.0242  29802  -0.0242   +0.0029   -0.0321    +96.432
   5      6    -0.0206  29998  -0.0206   +0.0009   -0.0274    +96.419
   6      6    -0.0239  30060  -0.0239   +0.0003   -0.0319    +96.417
   7      6    -0.0314  30068  -0.0314   -0.0001   -0.0417    +96.405
   =====  ===  =======  =====  ========  ========  =========  ========

The remaining error of about 0.03 bin is the lag of a random-walk filter
behind the constant drift of the start time. In the drift case ``k_p``
changes from 6 to 7 at chirp 2, and the step of ``z_p`` less the carrier
advance is +11 LSB there and between -9 and -3 LSB elsewhere. The generator
stops with an error if that step exceeds 2,048 LSB.

The fade case uses the channels and offsets of the workload case. The tone
falls to 0.3% of its amplitude in chirp 5 and is absent in chirps 6 to 8,
so those four chirps are weak. Their correction words repeat the word of
chirp 4, and chirp 9, the first with the tone back, has no previous chirp
and uses ``e_p = 0``. The run is given below. ``e_f`` and ``e_p`` of a weak
chirp are measured but not applied. The ``e_p`` of chirp 5 is the noise
phase against chirp 4, and it is 0 in chirps 6 to 8 because each follows a
weak chirp.

.. table:: Fade run (added in release 1.2)

   =====  ===  =======  =====  ========  ========  =========  ======  ====
   Chirp  k_p  d (bin)  z_p    e_f/bin   e_p/turn  error/bin  a/1024  Weak
   =====  ===  =======  =====  ========  ========  =========  ======  ====
   0      7    +0.2586  19870  +1.2586   0         +1.3114    7650.0  0
   1      6    +0.2213  24102  +0.2213   +0.0202   +0.2739    7203.8  0
   2      6    +0.0591  25684  +0.0591   +0.0096   +0.0774    7702.5  0
   3      6    +0.0025  26376  +0.0025   +0.0036   +0.0029    7886.8  0
   4      6    -0.0190  26632  -0.0190   +0.0013   -0.0259    7931.7  0
   5      6    -0.0052  31522  -0.0052   +0.0737   -0.0375    23.6    1
   6      6    +0.0183  41478  +0.0183   0         -0.0486    9.9     1
   7      6    -0.0172  41052  -0.0172   0         -0.0599    9.8     1
   8      6    +0.0052  41314  +0.0052   0         -0.0901    9.3     1
   9      6    -0.0895  26840  -0.0895   0         -0.1182    7901.7  0
   10     6    -0.0564  26870  -0.0564   +0.0005   -0.0751    7948.7  0
   11     6    -0.0346  26878  -0.0346   -0.0002   -0.0465    7967.5  0
   12     6    -0.0261  26852  -0.0261   -0.0002   -0.0354    7968.9  0
   13     6    -0.0237  26822  -0.0237   -0.0003   -0.0321    7964.1  0
   =====  ===  =======  =====  ========  ========  =========  ======  ====

The prediction coasts through the fade, and its error grows from -0.026 to
-0.118 bin with the drift of the partner's start time. With the same
stimulus at ``PEAK_MIN = 0`` the noise chirps update the tracker, and the
first two chirps with the tone back give ``e_p`` of +0.49 and -0.46 turn.
In noise alone the peak falls on the center bin (bin 6) with both
components negative. The floor of each shift in the center stage leaves a
mean of about -0.4 LSB in the mixed samples, and that constant is most of
the noise figure of about 10,000.

``python3 model/gen_cases.py --levels`` prints the peak magnitudes of the
tone and of noise alone from which the specification derives the scaling
of ``PEAK_MIN`` (section 8.8 of the specification). It runs the released
cases and three variants of them: case workload without the tone for 32
chirps, case drift without the tone, and case workload at four times its
amplitude.

5 Readings of the specification
===============================

The model takes the following readings where the specification leaves a
choice.

.. table:: Readings

   ==========================================  ==============================================================
   Point                                       Reading
   ==========================================  ==============================================================
   ``CHIRP_RATE``, gains, ``N``                signed 32-bit
   center-stage products and their sum         exact before the shift (the sum fits 33 bits)
   ``e_f``                                     the sum of the two shifted terms
   ``INTERVAL`` of the first chirp             not defined; the model leaves it at its old value
   ``z_prev`` and ``ts_prev`` of a weak chirp  taken as for any chirp; unused, since the previous chirp is cleared
   ``W[0]``                                    rounds to 0, as the formula gives
   ==========================================  ==============================================================

The CORDIC angle table is rounded to whole LSBs, and the rounding of the 16
entries adds up to 3.4 LSB. Together with the residual angle, the phase of a
large vector can differ from ``atan2`` by up to 3.7 LSB (3.5 LSB seen), and by more for
vectors of a few hundred LSB, where the shifts truncate. The window is
symmetric about sample 511.5 while the oscillators are zero at sample 512,
so ``z_p`` moves by 1/2,048 turn (32 LSB) for each bin of distance between
the tone and the peak bin. A change of ``k_p`` at a bin boundary therefore
shifts ``z_p`` by a few tens of LSB, never by half a turn.

6 Checks
========

``python3 -m pytest -q model/test_model.py`` runs in about 7 s. It checks
the tables, the quadrant rule, the CORDIC against ``atan2`` and a
hand-traced case of its tie rule, the NCO against its closed form and its
zero at sample 512, a pure tone on each bin, the phase step across a bin
boundary, the sign and arithmetic of the interpolation, the tie rule of the
peak, the front-end rotation and DC removal, both history formats, a tracker
update worked by hand, the wrap of ``e_p``, the order of the correction
word, the convergence of the short case and the currency of the stored
vectors. For release 1.2 it also checks the threshold at its boundary, a
weak chirp worked by hand, the saturation of ``WEAK_COUNT`` and the weak
chirps, repeated words and re-acquisition of the fade case. ``python3 model/gen_cases.py --check`` regenerates every case into
a scratch folder and exits with 1 if any file differs from ``tests/cases``.
