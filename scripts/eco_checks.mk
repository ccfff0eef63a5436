# project checks of release 2.1
