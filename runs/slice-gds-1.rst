slice-gds-1
===========

The top's DRC item M4.W.3 (3,600 markers on the slices' via arrays over their memories, top-signoff-3) taken up through the slice's GDS stage (``flow/slice/gds.py``), on the main build's routed slice of slice-signoff-5, with the top's final database of top-eco-1 streamed again for each top run.
Each slice trial is ``signoff run signoff/macsec_slice.toml --only drc,lvs -j 6`` or ``-j 8`` with an ``--out`` of its own; each top trial is ``signoff run signoff/macsec_top.toml --only drc -j 8``.

======================  ===========================================================  ==============================================
Run (output folder)     Change                                                       Result
======================  ===========================================================  ==============================================
``slice_gds2``          the memories' cells hold all their LEF pins, on the drawing  slice lvs passes; drc fails M4.S.2, 4 markers:
                        layer (commit ``888fe34``)                                   a memory's signal pin lies 24 nm from the end
                                                                                     of its own supply pin in the kit's LEF, closer
                                                                                     than the 40 nm spacing; reverted (``18ba87a``)
``top_drc_memlef``      the slice's GDS as before (empty memory cells), the top's    unchanged: 3,600 M4.W.3 markers (1,770 s); the
                        configuration given the memories' LEFs under ``[[macro]]``   configuration change was not kept
``slice_gds3``          the memories' cells hold only the stretch of each supply     slice drc passes; lvs fails ``opens`` (1,168
                        pin between the slice's outermost vias on it                 nets): a cell with shapes is traced, and its
                                                                                     signal pins then have no placed shape
``slice_gds4``          the stretches of the supply pins and the signal pins whole   slice drc and lvs pass
                        (commit ``9128ca4``)
``top_drc_gds3``        the top streamed again with the slice's GDS of               no M4.W.3 marker in the 340 sampled windows
                        ``slice_gds4``                                               (2,148 s); the pending row
                                                                                     ``macsec_top:drc:rule/M4.W.3`` then fails as
                                                                                     empty and was removed
======================  ===========================================================  ==============================================

Every one of the 2,331 via arrays of a slice lies inside a memory supply pin (the stage stops on one that touches a supply pin without lying inside it), and the drawn stretches are 5.6 to 11.0 um long, at least 1.09 um from the ends of the supply pins and so clear of the signal pins.
All drawn metal is the memories' own pin metal from the kit's LEF; the memories stay black boxes.
