# imports a module that no interpreter has

import ifec_no_such_module  # noqa: F401
