Runs
====

``runs.csv`` lists every flow run that decided something, with the stage it
reached and its main figures. Each run has a short record here with the tool's
own lines, the diagnosis and what followed. Slack is in ns at the slow corner
in mode func unless a record says otherwise, and area is the standard-cell
area in mm2. The threads column gives the flow's thread count where the run's
record names it; results repeat exactly only at the same count, so runs at
different counts are not compared cell for cell.
