Maia-MMB
========

.. toctree::
   :maxdepth: 1

   plan
   interface
   core
   link
   integration
   design_review
   model_checking
   verification
   flow
