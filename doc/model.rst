Fixed-point model
=================

``model/jxl_rf_model.py`` is the bit-exact model of ``jxl_rf``: the arithmetic, the strip rules and the mirroring of the block plan (:doc:`plan`), one strip at a time. It needs Python 3 and no package beyond the standard library. The example below was run with Python 3.11. The bench vectors in ``tests/cases/`` are written from it, and the bench compares the block's output with them word for word.

Running it
----------

From the repository's root, with ``model/`` on the path:

.. code-block:: python

    import sys
    sys.path.insert(0, "model")
    import jxl_rf_model as model

    registers = {"STRIP": 16, "ENABLE": 0xF, "GAB_X": 63 << 16 | 118, "GAB_Y": 63 << 16 | 118,
                 "GAB_B": 63 << 16 | 118, "EPF0_SCALE": 2 << 16 | 4 << 8 | 32,
                 "EPF1_SCALE": 2 << 16 | 4 << 8 | 32, "EPF2_SCALE": 2 << 16 | 4 << 8 | 32,
                 "EPF_MULT": 32 << 16 | 24 << 8 | 16, "EPF_BORDER": 96, "EPF_SKIP": 255}
    pixels = [(model.pack_pixel((x, 0, -x)), 40, False) for x in range(16 * 8)]
    pixels[-1] = (pixels[-1][0], 40, True)
    words, unspecified = model.filter_strip(registers, pixels)

- ``registers`` holds the configuration registers by their names in :doc:`interface` (Registers), as the values written over APB. ``model.decode`` reads every register that the example names, so each must be given.
- ``pixels`` is the strip in input order, one ``(data, sigma, last)`` tuple a pixel: ``data`` is the 36-bit ``pix_in_data`` word (three signed 12-bit channels, X in the low bits), ``sigma`` the 8-bit ``pix_in_sigma`` and ``last`` the ``pix_in_last`` flag, which only the strip's last pixel carries.
- ``filter_strip`` returns the output words, each the 37 bits of ``pix_out_last`` and ``pix_out_data``, in output order, and a flag that is true when the strip has fewer than 8 rows, whose output values the interface leaves unspecified.
- ``model.run_strips`` filters a list of ``(registers, pixels)`` strips, each on its own.

Vectors and tests
-----------------

``make vectors`` (``python3 model/gen_cases.py``) writes the bench vectors into ``tests/cases/``: for each case a ``.cfg`` file of register writes, an ``.in`` file of input words (``pix_in_last``, ``pix_in_sigma`` and ``pix_in_data`` packed as in ``model.input_word``) and an ``.out`` file of the expected output words. ``python3 -m pytest model`` runs the model's own tests.
