# The iterators of nextpnr's Python binding have no __iter__ of their own.
def listed(container):
    result = []
    iterator = iter(container)
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result
