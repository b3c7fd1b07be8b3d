Verification
============

The bit-exact model in ``model/`` is the reference for every test. It writes the sensor input, the expected traffic on every output port and the pyramid of every complete frame, and the top-level testbench in ``tb/`` replays the input and compares every forwarded pixel, every embedded word and every pyramid word in SRAM with the model as it runs. The same testbench runs under Icarus and Verilator.

Test cases
----------

A test case is a folder under ``tests/cases/`` with a ``scenario.txt`` that the model reads. The model turns it into a vector folder under ``build/``, which the testbench reads. Vector files are generated and never committed. A case folder can also hold ``two_run.txt``, which says why the case runs twice, ``plusargs.txt``, with testbench plusargs for the case, and ``records.txt``, with the records that the scenario must produce (see ``testplan.rst``). Directed tests that need no vectors are in ``tb/directed``.

Vector files
------------

.. list-table::
   :header-rows: 1

   * - File
     - Format
     - Content
   * - ``config.txt``
     - one ``key value`` pair per line, decimal
     - ``width``, ``height``, ``hblank`` (sensor clocks), ``vblank`` (lines), ``fvlv`` (sensor clocks from ``FV`` rising to the first ``LV``), ``frames0``, ``frames1`` (frames each sensor sends), ``period0_ps``, ``period1_ps`` (sensor clock periods), ``start0_ps``, ``start1_ps`` (time of the first ``FV`` rising edge), ``clock_start0_ps``, ``clock_start1_ps`` (first rising edge of a sensor clock that starts late, 0 for a clock that runs from time zero)
   * - ``cam0.hex``, ``cam1.hex``
     - ``$readmemh``, one pixel a line
     - every frame of the sensor in raster order, frames one after another
   * - ``events.txt``
     - one event a line: ``cam frame line op a b``, decimal
     - host accesses and faults, in the order the testbench applies them
   * - ``expect0.txt``, ``expect1.txt``
     - one hexadecimal token a line
     - the expected traffic on each video port
   * - ``timeouts.txt``
     - ``cam frame slot`` a line, decimal
     - slots that timed out at a cutoff, read back by the model when a case needs it
   * - ``release.txt``
     - ``cam frame outcome`` a line, decimal
     - every frame that rises inside a release window after a clock return (``scenarios.rst``), by its sensor frame index, with 1 when the model has it forwarded, 0 when not and -1 when the outcome is not known yet. The file is empty when no frame does
   * - ``outcomes.txt``
     - ``cam frame forwarded`` a line, decimal
     - outcomes of the frames in ``release.txt``, written by the testbench in a recording run and read back by the model
   * - ``pyramid0.txt``, ``pyramid1.txt``
     - a frame line ``number buffer frame time_ps words`` in decimal, then ``words`` lines ``address word`` in hexadecimal
     - the pyramid of every forwarded frame that is complete and has no frame error, by its frame number, SRAM buffer and sensor frame index, with every word of its three levels in layout order (``interface.rst``) and the time at which the testbench compares them, the next ``FV`` rising edge of the sensor or, after its last frame, one frame period after the frame's own

An event fires when sensor ``cam`` starts line ``line`` of frame ``frame``, or at the ``FV`` rising edge when ``line`` is -1. Lines ``H`` and up fall in the vertical blanking and count on at the line period. In ``timeouts.txt``, ``frame`` is the frame number in the header of the block that carries the record. Events with ``frame`` -1 run in file order before the first frame, once the PLL has locked, and the sensors start no earlier than 20 us after the last of them.

.. list-table::
   :header-rows: 1

   * - ``op``
     - Event
     - ``a``
     - ``b``
   * - 0
     - QSPI register write
     - address
     - data
   * - 1
     - sensor clock stops
     - outage in ns
     - frame the sensor sends next when its clock returns
   * - 2
     - short frame, ``FV`` falls after ``a`` lines
     - lines
     -
   * - 3
     - line of wrong length
     - pixels in that line
     -
   * - 4
     - ``RESET_N`` low
     - duration in ns
     -
   * - 5
     - QSPI register read and compare
     - address
     - expected data
   * - 6
     - return phase of the clock stop on the same line, for the sensor model
     - ns from the clock return to ``FV`` rising of the next frame, negative when it rose earlier
     -
   * - 7
     - reference oscillator stops, so the PLL loses its lock
     - duration in ns
     - ns from the event to the end of the system reset, by which the PLL must have locked again

.. list-table::
   :header-rows: 1

   * - Token
     - Meaning
   * - ``1000``
     - ``FV`` rises
   * - ``2000``
     - ``LV`` rises on an active line
   * - ``2001``
     - ``LV`` rises on an embedded line
   * - ``000`` to ``FFF``
     - one word with ``LV`` high
   * - ``3000``
     - ``LV`` falls
   * - ``4000``
     - ``FV`` falls
   * - ``5000``
     - resynchronize: output up to the next ``FV`` rising edge is not compared
   * - ``6000``
     - the next frame rises inside a release window and its outcome is not known yet, so the port is not compared from here on. It is always the last token

The testbench fails on the first token that differs, on an unknown value on any compared output, on a transfer in a compared stream that the file does not list, on a pyramid word that differs, on a frame in ``release.txt`` whose outcome differs from the model's, and on a time-out.

Engine vectors
--------------

The model also writes level-track vectors for the engine and solver unit tests, one level track per line of ``engine_in.txt``, decimal and space separated::

    level W_L H_L px py vx vy huber_k min_eig iter_max stop_eps  prev[324]  next[576]

``px, py`` is ``pL`` and ``vx, vy`` the displacement at the start of the level, both Q.5. ``prev`` is the 18x18 previous patch and ``next`` the 24x24 next patch in row-major order, already mirrored. ``engine_out.txt`` has for each track one line per pass, then a result line::

    P pass gxx gxy gyy bx by status dx dy residual
    R status vx vy passes iterations code

Pass 0 is the prologue, whose ``bx``, ``by``, ``dx``, ``dy`` and ``residual`` are zero. ``residual`` is the pass's weighted residual ``E``. ``status`` uses the record codes, with 0 for success. ``passes`` counts the prologue and ``iterations`` does not. ``iterations`` and ``code`` are the iteration passes run and the residual code of the last one, 0 and 0 when none ran, also for a level track that failed. The zeros of a failed forward track in a record come from the point table, not from the engine. The engine and solver testbench compares ``residual`` on every iteration pass and both result fields on every level track. ``tb/unit/engine/engine_ref.py`` writes the same files from its own Python reference.
