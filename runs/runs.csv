run,date,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,note
synth-01,2026-12-22,7b42935,synthesis,-166,-100489,,,,17634,WINDOW_DEPTH 32; 102174 cells; estimate by fan-out wires before repair
place-01,2026-12-22,96235b1,detailed placement,-108.2,-1947.1,-6.4,,,36786,WINDOW_DEPTH 32; ideal clocks; every failing path from the pending record read data
place-02,2026-12-22,4e6ffe4,detailed placement,60.3,0.0,-6.4,,,18176,WINDOW_DEPTH 24; ideal clocks; record registered before phase A
