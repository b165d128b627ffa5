# Written by scripts/eco_drc_windows.py from runs R6 and D2 (see runs/release_1_2.rst)
column,row,x_um,y_um,nets,checked_by
37,25,363.9,247.5,1,default 1 2
38,25,373.7,247.5,1,default 1 2
39,25,383.5,247.5,1,default 1 2
40,25,393.4,247.5,1,1
41,25,403.2,247.5,1,default 1 2
42,25,413.0,247.5,5,default 1 2
43,25,422.9,247.5,5,default 1 2
44,23,432.7,227.7,6,default 1 2
44,24,432.7,237.6,3,default 1 2
44,25,432.7,247.5,6,default 1 2
45,23,442.5,227.7,3,default 1 2
45,24,442.5,237.6,8,default 1 2
45,25,442.5,247.5,21,default 1 2
46,23,452.4,227.7,14,1
46,24,452.4,237.6,12,default 1 2
46,25,452.4,247.5,9,default 1 2
46,26,452.4,257.4,1,default 1 2
47,23,462.2,227.7,2,default
47,24,462.2,237.6,3,default 1 2
47,25,462.2,247.5,4,default 1 2
47,26,462.2,257.4,3,default
47,27,462.2,267.3,4,1
48,23,472.0,227.7,1,2
48,24,472.0,237.6,2,default 1 2
48,25,472.0,247.5,1,default 1 2
49,23,481.9,227.7,1,default 1
49,24,481.9,237.6,1,default 1 2
50,23,491.7,227.7,1,default 1 2
50,24,491.7,237.6,20,default 1 2
50,25,491.7,247.5,2,default 1 2
51,24,501.5,237.6,4,default 1 2
51,25,501.5,247.5,3,default 1 2
