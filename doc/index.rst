.. ==========================================================================
.. index.rst : Purleywood-RDI document list
.. ==========================================================================

========================
Purleywood-RDI documents
========================

Purleywood-RDI is the receive reliability, deskew and deinterleave block of a
1.6T Ethernet optical DSP, built in ASAP7 at 1.0625 GHz. The following table
lists its documents.

===================================================  =========================================
Document                                             Contents
===================================================  =========================================
`Functional specification <specification.rst>`_      behaviour, clocks and resets, data format,
                                                     lane partition, top level, register block
`Interface <interface.rst>`_                         ports of both levels, registers, resets
                                                     seen at the ports, requests that meet
`Implementation plan <plan.rst>`_                    levels, clocking, floorplan, power grid,
                                                     crossings, scan, the project's own checks
`Integration notes <integration.rst>`_               pin map, clocks, port budgets, power
                                                     hook-up, scan, resets, configuration,
                                                     open items
`Constraints <constraints.rst>`_                     clocks, budgets and exceptions of both
                                                     levels and modes
`Design review <design_review.rst>`_                 review findings, fixes and covering runs
===================================================  =========================================
