csip documents
==============

The csip block is the Doppler-domain Type II CSI predictor of the NR handset modem, built on
ASAP7 from the yield-approved cell list. The specification is its plan, the interface
specification gives what is seen at its ports and registers, and the integration notes give what
the chip team needs to place it.

.. toctree::
   :maxdepth: 1

   spec
   interface
   integration
   control
   datapath
   lane
   model
   floorplan
   design_review
   testplan
