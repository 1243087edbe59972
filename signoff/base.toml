# The base variant is the installed kit as the platform ships it, so it adds nothing
