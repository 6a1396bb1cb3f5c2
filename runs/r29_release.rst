r29: release 1.2
================

Release 1.2 adds the 16-beam build ``bta16`` beside the released ``bta``. The RTL is that of release 1.1, built at 16
beams. The flow changes since release 1.1 take the level as a variable (``BLOCK``), spread each band's west pins
within the band where a level asks for it, split a driver over the fanout limit after the setup repair, and name each
level's hand-off views after it. None of them changes the layout of ``bta``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - s16
     - d843986
     - clean checkout, ``bta16`` from the sources to GDS, whole ``signoff run signoff/bta16.toml --record``
     - SIGNOFF PASS, 30 checks
   * - s17
     - d843986
     - ``signoff run signoff/bta16.toml --release`` on the layout of s16
     - SIGNOFF PASS, 31 checks, nothing open
   * - s18
     - 872e6b1
     - clean checkout, ``make signoff``: both builds from the sources to GDS, feed points, own checks and their
       spoiled inputs, hand-off views and their read-back, whole sign-off of each with the record check, 49 minutes
     - SIGNOFF PASS for ``bta`` (31 checks, record 20 of 20) and for ``bta16`` (31 checks, record 20 of 20)

s18 rebuilt the final DEF of ``bta`` equal byte for byte to that of release 1.1 (s11, s14), and the final DEF of
``bta16`` equal to that of s16. Its read-back of the ``bta16`` views gave the slacks of the integration notes.
With the bench of commit ``ea031e3``, the mutants check of ``bta16`` caught 20 of 20 control mutants, against 19 of 20
in s16.

``make signoff`` (s18)::

    PASS  drc          3 of 3 items passed, 1221 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bta: 31 passed; not applicable: frozen, levels, faults
    ...
    VIEWS PASS, 0 failures
    PASS  mutants      2 of 2 items passed, 155 s
    PASS  drc          3 of 3 items passed, 1338 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bta16: 31 passed; not applicable: frozen, levels, faults

After the tag, ``make signoff`` from a clean checkout of the release commit ``88a40dc`` (tag ``v1.2``, run s19) gave
the same final DEFs of both builds, passed the own checks and the views read-back on both, and ended with SIGNOFF
PASS for ``bta`` and for ``bta16``, each with the record check 20 of 20, in 47 minutes. ``.ci/run`` on a clean clone
of the tag, with an empty environment and no HOME, passed in 8 minutes 2 seconds for both levels while s19 shared the
machine.

Not checked by these runs: metal density (neither build has fill), the inside of the SRAM macros, and the scan path
in equivalence (``scan_en`` held low, covered by the own scan shift check).
