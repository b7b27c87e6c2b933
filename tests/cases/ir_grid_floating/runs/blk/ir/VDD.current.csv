Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
M1,5.0000,1.0500,M2,5.0000,1.0500,1.4286e-05
