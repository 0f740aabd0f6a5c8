Release 1.1: saturating hit counters
====================================

From release 1.1 every hit counter saturates. A hit on a counter that holds
0xFFFFFFFF leaves it at 0xFFFFFFFF, where release 1.0.1 wrapped it to 0. A register
write of a counter still sets any value, 0xFFFFFFFF included, and hits and register
accesses on one counter keep the order of their slots. The ECC event counters
(``ECC_CORRECTED`` and ``ECC_UNCORRECTED``) keep wrapping at 2^32.

The change is an ECO on the routed top of release 1.0.1. The frozen sources stay as
they are, and this folder holds the change as patches against them.

.. list-table:: Patches
   :header-rows: 1
   :widths: 18 22 60

   * - Patch
     - Files
     - Change
   * - ``rtl.patch``
     - ``rtl/lpm_counters.sv``
     - Each bank tests the count of every source (the SRAM word and history ages 1
       to 3) for all ones and selects the flag beside the count. The flag is ORed
       into the incremented count only, so a write sets any value.
   * - ``bench.patch``
     - ``tb/lpm_tb.sv``
     - The bench reads its vectors from the copy. Its own count of each counter
       saturates, so the expectations that wrapped in 1.0.1 (``test=counters``,
       ``test=counter_race`` and the model's vectors) now expect saturation.
       ``test=counters`` adds a counter written to 0xFFFFFFFD and hit back to back
       with the other counter of its word, read between the bursts, with each half
       and each bank as the saturated one. It also saturates from the SRAM and from
       ages 1 to 3, starting at 0xFFFFFFFE and at a written 0xFFFFFFFF, clears a
       saturated counter with writes of 0 and 5, and, for every bit from 1 to 31,
       increments the count whose only clear bit it is, taken from the SRAM and
       from each age. ``test=counter_race`` starts counter 2
       near all ones, so that writes of 0 and 5 replace a saturated count, and hits
       take written values of 0xFFFFFFFE and 0xFFFFFFFF at ages 1 to 3. The
       model's vectors run last in ``test=counters``.
   * - ``model.patch``
     - ``model/*.py``
     - The slice model and the counter pipeline model saturate the hit counters,
       and the ECC counters still wrap. The unit tests cover the increment from
       0xFFFFFFFE, the hold at 0xFFFFFFFF, writes after saturation, every
       forwarding source, the values with one clear bit and the wrap of both ECC
       counters. The text of the counters case says that its counts saturate.
   * - ``vectors.patch``
     - ``tests/cases``
     - The cases as the patched generator writes them: the final counter reads of
       ``counters`` and ``lookups`` and the case text in the folder's README.

``make eco1-source`` copies ``rtl``, ``tb``, ``model`` and ``tests/cases`` to
``build/castlebar_lpm_eco1/src`` and applies the patches there in the order above with
``patch -p1 -F0``. A patch whose context no longer matches therefore stops the build.
Only files whose contents change are replaced in the copy. The design description
``designs/castlebar_lpm_eco1.json`` names the copy's RTL, bench, vectors and model.

The bench runs on the copy with ``make ECO=castlebar_lpm_eco1 sim`` and
``make ECO=castlebar_lpm_eco1 sim-xcheck``, in ``build/castlebar_lpm_eco1/sim``.
``make eco1-bench-test`` builds the patched bench with the frozen RTL, which wraps, and
passes only if ``test=counters`` fails and its first mismatch is a saturation check.
The model's tests run in the copy as continuous integration runs them::

    cd build/castlebar_lpm_eco1/src
    python3 -m unittest discover -s model -p 'test_*.py'
    python3 model/make_cases.py --check

Nothing of release 1.0.1 changes. The RTL, bench, model, vectors and scripts in the
repository stay as they are, so ``make`` still rebuilds the databases of
``build/lpm_tile`` and ``build/castlebar_lpm`` exactly, and the top's ECO uses the
tiles' 1.0.1 views and GDS.

``make signoff`` rebuilds release 1.0.1, compares its layouts, netlists and views
with the release's digests (``make release-check``), runs the ECO's layout stage on
the rebuilt top and signs off ``signoff/castlebar_lpm_eco1.toml``, whose ``[frozen]``
table holds the ports, pins, pin order, outline, clock tree and placement of 1.0.1's
top. It then runs the ECO's own checks (``eco1-netlist-check``,
``eco1-netlist-equivalence``, ``eco1-equivalence-test``, ``eco1-bench-test``) and the
project's checks on the ECO's slice with ``ECO=castlebar_lpm_eco1``.

Continuous integration applies the patches and runs the copy's model tests, the
tests of ``release-check`` and ``eco1-netlist-check`` on bad inputs (``ci-eco``),
and the sign-off command's lock, design and bench checks of the ECO configuration
(``ci-signoff-eco``). The layout stage, its object queries and the ECO's mutants and
coverage need the 1.0.1 build and run only in ``make signoff``.
