# The update's shift left as the floor of the arithmetic shift
s/      shifted = shifted + 15'sd1;/      shifted = shifted;/
