Tsunami-SRE
===========

Tsunami-SRE is the sparse tensor re-layout engine of the accelerator's memory
subsystem. It turns sparse 32 x 32 tiles of 16-bit elements from row records
on one 512-bit AXI4-Stream into column records on another. It is laid out
flat on ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
