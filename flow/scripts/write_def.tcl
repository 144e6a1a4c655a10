write_def $::env(DEF)
