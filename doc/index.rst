.. =============================================================================
.. index.rst  Entry page of the DSU documents
.. =============================================================================

=========================
Manacor-DSU Documentation
=========================

.. sectnum::

Design
======

Manacor-DSU is the decimal string unit that sits beside the load-store unit of
every core of a sixteen-core server processor. It is a flat hard macro on
ASAP7 at 800 MHz or 900 MHz, which executes packed and zoned decimal
descriptors on two streamed operands and writes one result stream.

Documents
=========

The documents of the macro are listed in the following table.

=====================================  ==============================================
Title                                  Contents
=====================================  ==============================================
Manacor-DSU Specification              targets, units, pipeline, memories, clocking,
                                       reset, scan, manufacturing test, floorplan,
                                       power grid, timing budgets, size and
                                       performance
Manacor-DSU Interface Specification    ports, descriptor and completion encodings,
                                       results, reset sequence, LSU contract and
                                       ordering rules
Manacor-DSU Design Review              findings of the architecture review, their
                                       fixes and the tests that cover them
Manacor-DSU Integration Notes          views, placement, pins, supply, clock, reset,
                                       scan hookup, test patterns and rebuilding of
                                       the views for chip integration
=====================================  ==============================================

Each document is reStructuredText and builds with docutils.
