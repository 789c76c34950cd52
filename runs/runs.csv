run,commit,stage reached,WNS (ps),TNS (ns),hold WNS (ps),overflow,DRC count,area (um2),cells
gpl-td-kept,uncommitted RTL before ffd9d7d,global placement (stopped in timing repair),-,-,-,-,-,-,-
gpl-td-virtual,uncommitted RTL before ffd9d7d,global placement (stopped in timing repair),-,-,-,-,-,-,132465 at synthesis
place-1,uncommitted RTL before ffd9d7d,detailed placement,-148.8,-722.1,-13.5,-,-,-,-
place-2,uncommitted RTL before ffd9d7d,detailed placement,-117.7,-52.9,-13.5,-,-,21687,139190
ci-1,dd8172b,detailed placement,-35.4,-2.32,1.8,0,-,19236,119624
ci-2,df48541,detailed placement,-145.6,-90.75,1.2,-,-,19190,-
vt-1,dd8172b,Vt swap on the placed database of ci-1 (stopped before repair),-113.7,-1.93,-,-,-,-,-
vt-2,dd8172b,Vt recovery and repair on the placed database of ci-1 (not legalized),-3.2,-0.003,-,-,-,-,115078 without taps
ci-3,dd8172b,detailed placement,-5.7,-0.157,1.8,0,-,19245,119677
