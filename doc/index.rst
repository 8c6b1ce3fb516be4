Rotary query-key score subsystem
================================

.. toctree::
   :maxdepth: 1

   overview
   interface
   numerics
   protocol
   score_engine
   angle_generator
   page_store
   memory_path
   host_port
   trace
   performance_counters
   clocks_resets
   crossings
   pins
   floorplan
   verification
   device_simulation
   cosimulation
   host_software
   user_guide
   trace_host
   design_review
