.. ============================================================================
.. README.rst: final revision patches and how they are applied
.. ============================================================================

Final revision patches
======================

1  Design
---------

The final revision (extinction table) is held as unified-diff patches against
the base sources, which stay unchanged, so that the base's databases can
still be rebuilt exactly. ``make final-sources`` copies ``rtl/``, ``model/``,
``tb/``, ``sim/``, ``tests/``, ``constraints/``, ``design.json`` and
``designs/`` into ``build/final/src`` and applies every patch under
``eco/final`` with ``patch -p1 --no-backup-if-mismatch``, refusing fuzz and
patches that look reversed. A patch that does not apply cleanly fails the
target, and the copy is then not taken as current.

The copy is keyed by the content of the copied files, of the patches and of
``mk/final.mk``, as the stage keys of the Makefile are, and is written again
whenever that key changes. Dates are not used.

2  Patches
----------

The patches are applied in the order below. Any other patch under
``eco/final`` follows them in name order.

=====  ===============  ====================================================  ==========================
Order  Patch            Content                                               Made by
=====  ===============  ====================================================  ==========================
1      ``rtl.patch``    RTL of both levels, with the new module               ``diff -ruN`` against the
                        ``vtu_extinction``, and its file in ``design.json``   base
                        and ``designs/vtu_lane.json``
2      ``model.patch``  reference model: table state, kind 1 decode,          ``diff -ruN`` against the
                        interpolation, model README                           base
3      ``cases.patch``  expected results and step totals of the cases that    ``make final-cases-patch``
                        the final model gives differently (random, config)
4      ``tb.patch``     final revision's bench, when present                  ``diff -ruN`` against the
                                                                              copy of patches 1 to 3
=====  ===============  ====================================================  ==========================

The RTL and model patches are written with ``diff -ruN`` between a copy of
the base and the edited copy, run from the folder that holds both as ``a/``
and ``b/``, with the dates removed from the ``---`` and ``+++`` lines.
``cases.patch`` is generated. ``make final-cases-patch`` applies
``model.patch`` to a copy of the base's model and cases, runs the model's
case generator there and writes the difference of ``tests/cases``. It must
be run again whenever ``model.patch`` or the base's cases change. A
``tb.patch`` that adds or changes cases must be made against the copy with
the first three patches applied.

3  Targets
----------

The make targets that use the copy are listed below. Each runs
``final-sources`` first.

========================  ===================================================================
Target                    Result
========================  ===================================================================
``final-sources``         the patched copy in ``build/final/src``
``final-cases-patch``     ``eco/final/cases.patch`` from the final model's generator
``final-identity-cases``  the base's cases with the identity table written into every kind 1
                          packet, in ``build/final/identity_cases``, checked with the final
                          model against the base's expected results
``final-synth-lane``      the lane of the copy, by the levels' own synthesis call
``final-synth-top``       the top of the copy, with the lanes as boxes
``final-synth-base``      both levels of the base by the same calls, for comparison
``final-cells``           cells, area and flops of the four netlists above
``final-verilate``        the copy's bench and RTL built in Verilator
``final-bench``           the runs of the copy's ``design.json`` on its RTL, bench and cases
``final-bench-identity``  the same runs on the identity cases, whose results are the base's
``final-early-exit``      the copy's runs with the bench's probes, and the early-exit figure
``final-route``           both levels of the copy laid out to GDS inside the base's outlines
``final-lane``            the lane alone, to GDS and its routed views
``final-flow-TARGET``     any target of the Makefile on the copy's layouts
``final-designs``         the copy's design files with paths from the project's root
``final-signoff-*``       sign-off's checks ``lock,design,bench`` (``function``) or the routed
                          ones (``routed``) of both levels of the final revision
========================  ===================================================================

The synthesis and bench calls are described in Tools, section 3. The layout
of the final revision, the generated placement of its macros and pins, and
the pin comparison with the base are described in Physical flow, section 11.
