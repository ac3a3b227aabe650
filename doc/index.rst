Maia-MMB
========

.. toctree::
   :maxdepth: 1

   plan
   interface
   core
   link
   integration
   scan_handoff
   design_review
   model_checking
   verification
   flow
   release_notes_1_2
   release_notes_1_1
   release_notes
