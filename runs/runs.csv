run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
place-1,synthesis of 14:45,detailed placement,-268.9,-20285.7,not run,not run,not run,28935,55,place-2.rst
place-2,synthesis of 14:45,detailed placement,-169.5,-9753.3,not run,274,not run,28762,54,place-2.rst
place-3,synthesis of 14:57,detailed placement,-225.4,-12978.5,not run,49,not run,28854,54,place-4.rst
place-4,synthesis of 14:57,detailed placement,-171.5,-9838.9,not run,231,not run,28863,54,place-4.rst
place-5,synthesis of the RTL of 15:13,detailed placement,46.5,0.0,not run,303,not run,28930,55,place-5.rst
place-6,synthesis of 14:57,detailed placement,-174.6,-10167.4,not run,337,not run,28857,54,place-5.rst
place-7,synthesis of the RTL of 15:47,detailed placement,47.7,0.0,not run,227,not run,28844,54,place-5.rst
place-8,synthesis of the RTL of 16:06,detailed placement,64.1,0.0,not run,136,not run,28855,54,place-5.rst
place-9,synthesis of the RTL of 16:20,detailed placement,69.1,0.0,not run,373,not run,28877,55,place-5.rst
