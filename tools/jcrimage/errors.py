class ImageError(Exception):
    """Bad input to the image builder, reported without a traceback."""
