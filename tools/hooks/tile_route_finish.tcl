# Mend the markers that detailed routing left.
finish_route
