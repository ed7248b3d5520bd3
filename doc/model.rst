Reference model
===============

The reference model in ``model/`` computes what the decoder computes, bit for
bit, as ``specification.rst`` defines it: the combiner, the list decoder core
with its soft output, the extrinsic writer with clamping, the eight
half-iterations of a frame and the output beats. It is Python 3 with NumPy
only. The RTL benches do not run it. They read the vectors that it writes into
``tests/cases/``.

Structure
---------

The model is split the way the hardware is. Every function takes a leading
axis of codewords, so one call decodes a whole half-iteration of many frames.
An LLR is a pair of integer arrays (sign, magnitude), so that the sign bit of
a zero LLR is kept through ``f``, ``g`` and the hard decision exactly as the
RTL keeps it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``polar.py``
     - frozen set, decision slots, polar transform, systematic encoder, codeword check
   * - ``decoder.py``
     - sign-magnitude ``f`` and ``g``, ``descend`` (the slot's ``g`` stage and
       ``f`` stages), ``slot`` (eight candidate metrics, ranks, four
       survivors), ``list_decode`` (58 steps), ``soft_output``,
       ``decode_codeword``
   * - ``product.py``
     - product encoder, ``combine``, ``half_iteration``, ``decode_frame``
       (weights as arguments, reset values by default), ``output_beats``, tile layout
   * - ``channel.py``
     - BPSK over AWGN and the 4-bit quantizer
   * - ``gen_cases.py``
     - writes every file in ``tests/cases/``
   * - ``ber.py``
     - error-rate runs over many frames
   * - ``test_model.py``
     - tests of the model and of the committed vectors

``test_model.py`` also holds a second, plain decoder that works one codeword
at a time, recomputes every bit LLR down the tree from ``R'`` and picks the
survivors by sorting. The tests require it to agree with the model and with
``core_out.hex``.

Channel
-------

Bit 0 is sent as +1. The noise has variance ``1 / (2 R Eb/N0)`` with
``R = 3249/4096``. The received value is multiplied by 5, rounded half away
from zero and saturated at 7. The sign bit is the sign of the received value,
so values between -0.1 and 0 arrive as -0. The input of ``frames.hex`` holds
2,041 such symbols, which the combiner must read as zero.

With a scale of 5 a noiseless symbol is 5 and the range saturates at an
amplitude of 1.4. The scale was chosen from the runs below (``ber.py`` with
``--scale``, 200 frames a point, reset weights). A finer scale decodes clearly
worse. A scale of 6 decodes a little better still, but at 3.0 dB it saturates
about 44% of the symbols against 30% for 5; the model keeps 5, with which the input
uses more of its range.

.. list-table::
   :header-rows: 1

   * - scale
     - frame errors at 3.00 dB
     - frame errors at 3.25 dB
   * - 3
     - 134
     - 36
   * - 4
     - 72
     - 10
   * - 5
     - 49
     - 5
   * - 6
     - 40
     - 3

Regenerating the vectors
------------------------

``python3 model/gen_cases.py`` writes every file in ``tests/cases/`` (or in a
folder given as its argument) from fixed seeds, in about a minute on one
thread (50 s on a shared machine with a load average of about 10). Two runs
give identical files, and that run reproduced every committed file. The script
stops with an error, and writes nothing further, when a noiseless frame does
not decode, when fewer than three frames carry errors after half-iteration 1
and decode correctly, when a core vector differs from the frame pass that it
was taken from, when a corner case does not show the property that it was
chosen for, when a row of the survivor frame misses its case, or when a wrong
decision in either survivor case, made on either core alone, leaves the
survivor frame's output unchanged.

The tests run with ``python3 -m pytest model/test_model.py`` (about 7 s) or
with ``python3 model/test_model.py`` where pytest is missing.

Vector files
------------

Every file is hexadecimal, most significant digit first, one item a line.
Lines that start with ``//`` are comments. The first line says that the file
is generated, and a comment line before each frame or codeword describes it.
In the three core files these comment lines are identical, so line ``k`` of
each file belongs to the same codeword.

.. list-table::
   :header-rows: 1

   * - file
     - items
     - contents
   * - ``frames.hex``
     - 36 frames of 256 beats
     - input beats, 16 digits, beat ``k`` is tile ``(k / 16, k mod 16)``
   * - ``frames_out.hex``
     - 36 frames of 57 beats
     - expected output beats with the reset weights
   * - ``frames_out_alt.hex``
     - 6 frames of 57 beats
     - expected output of frames 0 to 5 with ``ALPHA = 0, 4, 4, 6, 6, 8, 8, 8``
       and ``BETA = 1, 2, 3, 4, 5, 6, 7, 7``
   * - ``survivor_frame.hex``
     - 1 frame of 256 beats
     - input beats of the survivor frame, in the layout of ``frames.hex``
   * - ``survivor_frame_out.hex``
     - 1 frame of 57 beats
     - expected output of the survivor frame with the reset weights
   * - ``frame0_x_h0.hex`` to ``frame0_x_h7.hex``
     - 256 tiles
     - the X array of frame 0 after each half-iteration, in the input's tile layout
   * - ``core_in.hex``
     - 412 codewords
     - 96 digits, ``R'`` of position ``j`` as 6-bit sign-magnitude at bits ``6j+5:6j``
   * - ``core_ctl.hex``
     - 412 codewords
     - one digit, bit 3 hard decision, bits 2 to 0 ``beta``
   * - ``core_out.hex``
     - 412 codewords
     - 64 digits, output symbol ``j`` at bits ``4j+3:4j``

The first 381 core codewords are rows and columns taken from the decoding of
the noisy frames of ``frames.hex``, about 48 from each half-iteration, with the
``beta`` of that half-iteration and the hard flag in half-iteration 7. The
other 31 are corner cases:

- all ``R'`` +0, -0, +31 or -31, soft and hard;
- random mixes of +0 and -0, and of ±0 and ±1, in which a slot decides a bit
  from an LLR of -0;
- small random ``R'`` in which the fourth and fifth candidates of a slot have
  equal metrics, so that the index order chooses the survivor;
- noiseless codewords with ``|R'|`` of 5, 6 and 7 and a smaller ``beta``, where
  bits that all four paths agree on must get ``W = beta d``;
- a noiseless codeword with ``|R'| = 20`` (saturated metrics, see below), noisy
  codewords with ``beta`` 0 and 7, and random ``R'`` over the full range.

Frame set
---------

Frame 0 is at 3.25 dB and is the first frame of a fixed stream that decodes
correctly only from the third iteration on. Frames 1 and 2 are noiseless, with
``|R| = 5`` and ``|R| = 7``. Frames 3 to 13 are at 3.0 dB, 14 to 24 at 3.25 dB
and 25 to 35 at 3.5 dB. The comment line before each frame gives its channel
errors and its payload errors after half-iterations 1, 3, 5 and 7. From the
run of ``gen_cases.py``:

.. list-table::
   :header-rows: 1

   * - frames
     - Eb/N0
     - channel errors
     - payload errors after h1
     - frames wrong after h7
   * - 0
     - 3.25 dB
     - 146
     - 50 (21 after h3, 0 after h5)
     - none
   * - 1, 2
     - noiseless
     - 0
     - 0
     - none
   * - 3 to 13
     - 3.00 dB
     - 128 to 172
     - 41 to 125
     - 5, 9, 12, 13 (25, 38, 65, 14 errors)
   * - 14 to 24
     - 3.25 dB
     - 120 to 158
     - 19 to 88
     - none
   * - 25 to 35
     - 3.50 dB
     - 110 to 138
     - 20 to 44
     - none

Every noisy frame still carries payload errors after half-iteration 1, and 30
of them decode correctly in the end. With the alternate weights frames 0 to 4
decode correctly and frame 5 keeps 57 errors.

The survivor frame is built for two survivor choices that only a pair slot
can make, because there the frozen bit's penalty is added before the ranking
and path 3 can overtake paths 0 to 2. In half-iteration 0 rows ``4g`` and
``4g+3`` take survivor 0 from candidate 6, and rows ``4g+1`` and ``4g+2``
take survivor 2 from candidate 7, each while ``hd(L)`` of path 3 is 1. Core
``q mod 2`` decodes codeword ``q`` of a group, so both cores meet both
choices. The rows are noisy codewords at -1 dB, eight distinct ones for
each choice, found by a seeded search. ``test_model.py`` decodes the
committed frame, compares its output and checks that every row reaches its
choice.

Error rates
-----------

``python3 model/ber.py`` decodes 200 frames at each Eb/N0 from fixed seeds.
The payload bit error rate is counted on the 3,249 payload bits before
decoding (channel sign bits) and after half-iteration 7. The last column
counts the frames whose payload is correct after half-iterations 1, 3, 5 and 7.

.. list-table::
   :header-rows: 1

   * - weights
     - Eb/N0
     - BER before
     - BER after
     - frame errors
     - frames correct after h1, h3, h5, h7
   * - reset
     - 2.75 dB
     - 4.26e-2
     - 1.50e-2
     - 163
     - 0, 0, 6, 37
   * - reset
     - 3.00 dB
     - 3.74e-2
     - 1.94e-3
     - 49
     - 0, 0, 71, 151
   * - reset
     - 3.25 dB
     - 3.37e-2
     - 1.22e-4
     - 5
     - 0, 22, 159, 195
   * - reset
     - 3.50 dB
     - 3.00e-2
     - 0
     - 0
     - 0, 71, 195, 200
   * - alternate
     - 2.75 dB
     - 4.26e-2
     - 1.62e-2
     - 150
     - 0, 0, 13, 50
   * - alternate
     - 3.00 dB
     - 3.74e-2
     - 2.12e-3
     - 44
     - 0, 7, 109, 156
   * - alternate
     - 3.25 dB
     - 3.37e-2
     - 1.06e-4
     - 4
     - 0, 74, 181, 196
   * - alternate
     - 3.50 dB
     - 3.00e-2
     - 0
     - 0
     - 0, 138, 199, 200

The reset weights decode well. The alternate weights converge about one
iteration earlier but end at the same error rate within the counting noise
of 200 frames. No run went below 3e-5 (one bit in 200 frames), so these figures
say nothing about the error floor.

Behaviour worth knowing
-----------------------

- A core LLR saturates at 31, and so does the penalty of a single bit. For a
  noiseless codeword with ``|R'|`` of 8 or more, every competing candidate
  costs 31, and in the codewords tried the list kept codewords at distance
  32 and 64 rather than the nearest ones at distance 4. No bit is then uncontested, and every bit gets
  ``W = (31 - |R'|) d`` before clamping.
- A noiseless codeword with ``|R'|`` of 7 or less keeps three competitors at
  distance 4. The 52 bits that all paths agree on get ``W = beta d``, and the
  12 contested bits get ``min(7, 3 |R'|) d``, so not every bit takes
  ``beta``.
