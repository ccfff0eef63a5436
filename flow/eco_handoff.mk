# hand-off of release 2.1
