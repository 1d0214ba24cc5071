voltaite-wm wave merger
=======================

The wave merger regroups pixel quads from the rasterizer and the ray unit
into 32-lane waves of one shader for the shader dispatcher. It is closed in
ASAP7 at 1.06 GHz as a top with four sorter slices and one wave assembler.

.. toctree::
   :maxdepth: 2

   plan
   interface
   partitions
   constraints
   integration
   eco
   design_review
