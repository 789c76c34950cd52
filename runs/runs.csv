run,commit,stage reached,WNS (ps),TNS (ns),hold WNS (ps),overflow,DRC count,area (um2),cells
gpl-td-kept,uncommitted RTL before ffd9d7d,global placement (stopped in timing repair),-,-,-,-,-,-,-
gpl-td-virtual,uncommitted RTL before ffd9d7d,global placement (stopped in timing repair),-,-,-,-,-,-,132465 at synthesis
place-1,uncommitted RTL before ffd9d7d,detailed placement,-148.8,-722.1,-13.5,-,-,-,-
place-2,uncommitted RTL before ffd9d7d,detailed placement,-117.7,-52.9,-13.5,-,-,21687,139190
ci-1,dd8172b,detailed placement,-35.4,-2.32,1.8,0,-,19236,119624
ci-2,df48541,detailed placement,-145.6,-90.75,1.2,-,-,19190,-
