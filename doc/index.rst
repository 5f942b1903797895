.. ===========================================================================
.. index.rst : contents of the Pisolite-MTP documents
.. ===========================================================================

======================
Pisolite-MTP documents
======================

1 Contents
==========

The documents of Pisolite-MTP are listed in the following table. The
interface is normative for all behaviour seen at the ports and registers.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Document
     - Contents
   * - `Pisolite-MTP specification <spec.html>`__
     - Architecture, memories, clocking, reset, test, floorplan, timing
       budgets, power and the verification plan
   * - `Pisolite-MTP interface <interface.html>`__
     - Ports, message and frame formats, acknowledges, registers, MBIST and
       reset behaviour
   * - `Pisolite-MTP protocol models <protocol_models.html>`__
     - Murphi models of the acknowledge and replay rules, their sizes and
       findings
   * - `Pisolite-MTP integration notes <integration.html>`__
     - Placement, clock and reset, port budgets, acknowledge convention,
       configuration, test access and hand-off views
   * - `Pisolite-MTP design review <design_review.html>`__
     - Review findings with their fixes and the tests that cover them
